Port scheduler through placement
================================

The port scheduler was built from the RTL of commit ``87e5c42`` (work tree equal to it) through
detailed placement with ``make port_scheduler``, on four cores in about 8 minutes of tool time.
The outline is 105.4 x 86.4 um, set from the synthesis at 53% (see the record of the first
synthesis). Timing is read at SS (0.63 V, 100 C) in ``func`` with the sign-off SDC, 5% OCV, 10% on
the macros, 35 ps of setup uncertainty and ideal clocks, with parasitics estimated from the
placement. The SDC's inputs are driven by ``BUFx4f_ASAP7_75t_R``, and its outputs load 4 fF.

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
setup WNS, SS, ``func``         +55.7 ps
setup TNS                       0
inputs to registers             +231.1 ps (``rst_n`` into the local reset register)
registers to outputs            +98.6 ps
hold WNS, SS, ideal clocks      +10.9 ps
cells (no taps)                 27,420, of which 2,866 scan flops and 9 clock gates
cell area                       3,343.5 um²
SLVT share                      0%
utilization at the floorplan    53.1% (3,434 um² of cells in 6,471 um²)
cells, taps and macros / core   56.1% after placement
global placement overflow       0.0997, routability congestion 1.210
``check_setup``                 clean
floorplan check                 47 passed, 0 failed
scan chains                     1,433 and 1,433 flops
==============================  ===========================================

The estimate of routing overflow during global placement had 152 tiles (0.55%) over capacity.
Global routing was not run.

Worst paths
-----------

======  ======  ========  ============================================  ===============================
slack   levels  delay ps  start                                         end
======  ======  ========  ============================================  ===============================
+55.7   12      917       ``u_dequeue.clear_bucket[4]``                 ``u_tree.clear_word_bits[10]``
+59.5   12      913       ``u_dequeue.clear_bucket[4]``                 ``u_tree.clear_word_bits[8]``
+61.5   12      911       ``u_dequeue.clear_bucket[4]``                 ``u_tree.clear_word_bits[9]``
======  ======  ========  ============================================  ===============================

These are word selects over the leaf bitmap. The bucket bit drives about 160 loads through an
inverter and a chain of three ``BUFx5`` and a ``BUFx2`` that ``repair_design`` built, 78 to 138 ps
of slew at each, so the first gate of the select starts 595 ps after the clock. The select itself
is seven levels of AND and OR in 410 ps::

      89.4  u_dequeue.clear_bucket[4]/QN (SDFHx4)     fanout 33
     166.5  _47733_/Y (INVx4)                         fanout 29
     261.7  place2884/Y (BUFx5)                       fanout 40
     358.3  place2880/Y (BUFx5)                       fanout 26
     474.8  place2877/Y (BUFx5)                       fanout 40
     594.9  place2876/Y (BUFx2)                       fanout 34, slew 138.4
    1006.6  u_tree.clear_word_bits[10]/D              slack +55.7

Timing repair, which does not run at this stage, would rebuild that tree. No path is long for its
logic depth, so nothing here asks for an RTL change.

Before and after
----------------

==============================  ==========================  ==========================
figure                          run ps4                     run ps5
==============================  ==========================  ==========================
RTL                             work tree near ``87e5c42``  ``87e5c42``
SDC port drivers                input transition 30 ps      ``BUFx4f_ASAP7_75t_R``
scan flops                      2,837                       2,866
WNS                             +61.6 ps                    +55.7 ps
hold                            +21.3 ps                    +10.9 ps
cells                           27,409                      27,420
utilization at the floorplan    52.9%                       53.1%
==============================  ==========================  ==========================

Run ps4 was synthesized from the work tree a minute after ``87e5c42`` landed, and its netlist had
29 flops fewer than the commit's, so the files were not yet those of the commit. The driving cells
went into the SDC because the early sign-off check wants a driver on every input. The worst path
moved from ``u_dequeue.clear_bucket[5]`` into ``u_tree.middle_clear_valid`` (14 levels, 893 ps) to
the word select above.

The first placements, at 103.2 x 84.2 um from the first synthesis (``7d5ccb7``), read -39.3 ps and
+14.5 ps. Both ran while the RTL changed under them, and their databases mixed stages of
different RTL and outlines (see the record of the flow runs that mixed their stages). Neither
figure stands for a commit.

Not checked
-----------

Hold at FF, the clock tree, global and detailed routing, the power grid's drop and the shift mode
were not run at this stage.
