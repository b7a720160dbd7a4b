Port scheduler through placement
================================

The port scheduler was built from the RTL of commit ``87e5c42`` (work tree equal to it) through
detailed placement with ``make port_scheduler``, on four cores in about 8 minutes of tool time.
The outline is 105.4 x 86.4 um, set from this synthesis at 53% (see the synthesis record).
Timing is read at SS (0.63 V, 100 C) in ``func`` with the sign-off SDC, 5% OCV, 10% on the macros,
35 ps of setup uncertainty and ideal clocks, with parasitics estimated from the placement.

.. image:: port_scheduler_placed.png

The picture (``make port_scheduler-image``) shows the cells in blue, the macros with their M4 pins
and supply bars in green, the two hard-blocked channels hatched in red and the soft blockages at
their mouths framed in red.


Result
------

==============================  ===========================================
figure                          value
==============================  ===========================================
stage reached                   detailed placement (``3_place``)
setup WNS, SS, ``func``         +61.6 ps
setup TNS                       0
hold WNS, SS, ideal clocks      +21.3 ps
cells (no taps)                 27,409, of which 2,837 scan flops and 9 clock gates
cell area                       3,336.9 um²
SLVT share                      0%
utilization at the floorplan    52.9% (3,425 um² of cells in 6,471 um²)
cells, taps and macros / core   56.0% after placement
global placement overflow       0.099, routability congestion 1.158
``check_setup``                 clean
floorplan check                 47 passed, 0 failed
==============================  ===========================================

The estimate of routing overflow during global placement had 129 tiles (0.46%) over capacity,
spread over the logic rather than at the channel mouths. Global routing was not run.

Worst paths
-----------

======  ======  ========  ============================================  ===============================
slack   levels  delay ps  start                                         end
======  ======  ========  ============================================  ===============================
+61.6   14      893       ``u_dequeue.clear_bucket[5]``                 ``u_tree.middle_clear_valid``
+75.3   11      894       ``insert_bucket_in[4]``                       ``u_insert.probe[9]``
+75.6   19      857       ``u_search.middle_valid[0]``                  ``u_dequeue.queue_bucket[0][11]``
======  ======  ========  ============================================  ===============================

The first two are word selects over the leaf bitmap. A bucket bit fans out to 130 to 155 loads,
and ``repair_design`` builds that fanout as a chain of three ``BUFx5`` with 112 to 158 ps of slew,
which takes 350 to 480 ps before the first gate. The select itself is seven to eight levels of
AND and OR. Timing repair, which does not run at this stage, would split these trees. No path is
long for its logic depth, so nothing here needs the RTL changed.

Earlier placements
------------------

The first placement, at 103.2 x 84.2 um from the first synthesis (``7d5ccb7``), read -39.3 ps, and
a second one +14.5 ps. Both ran while the RTL changed under them, and the second also while two
make runs shared the build folder, so their databases mixed stages of different RTL and outlines
(see the flow races record). Neither figure stands for a commit, and both were rerun.

Not checked
-----------

Hold at FF, the clock tree, global and detailed routing, the power grid's drop and the shift mode
were not run at this stage.
