Flow runs that mixed their stages
=================================

Two early runs of the port scheduler gave databases whose stages did not belong
together. Both were thrown away, and the flow changed twice.

Two make runs in one build folder
---------------------------------

A placement run was still in its resize step when a second ``make port_scheduler-timing`` was
started. The RTL had changed in between, so the second run's synthesis key changed and it
resynthesized into the same folder while the first run wrote ``3_place.odb``. The summary then
read -39.3 ps for 2,776 scan flops, while the synthesized netlist in the folder had 2,837.

Fix: every flow call takes a lock on ``build/NAME/.lock`` (``flock``), and the placement summary
names the RTL commit that the synthesis key saw (``build/NAME/stamps/rtl.txt``).

Copy steps under make -j2
-------------------------

With ``make -j2 port_scheduler-timing tag_engine-timing`` the flow's own make inherited the job
server and ran the steps of one stage side by side. ``do-2_floorplan``, a copy of
``2_4_floorplan_pdn.odb``, ran before the grid step had written it:

::

    14:41:49  2_floorplan.odb          (copy)
    14:41:55  2_4_floorplan_pdn.odb    (the step it copies)
    14:42:15  3_2_place_iop.odb        (copy)
    14:42:26  3_1_place_gp_skip_io.odb (the step it copies)

So placement started from the previous outline (103.2 x 84.2 um) with the previous scan chains,
while the floorplan stages held the new one (105.4 x 86.4 um). The floorplan check found it:

::

    FAIL utilization at the floorplan: 56.4% (3425 um2 of cells in 6076 um2 beside macros and channels)

6,076 um² is the free area of the old outline. Fix: the flow's make runs with ``-j1``, so the
steps of a stage follow each other, while the two partitions still run side by side. The stages
from the grid on were rerun for both partitions.

=========================  ===========================  ===========================
figure                     mixed run                    rerun
=========================  ===========================  ===========================
outline in ``3_place``     103.2 x 84.2 um              105.4 x 86.4 um
utilization, floorplan     56.4% (check failed)         52.9%
WNS                        +14.5 ps                     +61.6 ps
=========================  ===========================  ===========================

What was not covered
--------------------

A stage's key covers its inputs, not its outputs, so a database deleted or overwritten by hand
behind make's back is not noticed. The keys are recomputed from the work tree, so a run started
while the RTL is being edited synthesizes whatever the files hold at that moment; the summary's
RTL line then says that the work tree differed.
