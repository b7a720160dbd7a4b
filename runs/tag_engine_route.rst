Tag engine from placement to GDS
================================

The tag engine was taken from its placed database through the clock tree, repair, global and
detailed routing, fillers and GDS with ``make tag_engine-finish``, on four cores, and signed off
with ``signoff run signoff/tag_engine.toml -j 4``. Timing figures are the stage reports' (``func``,
sign-off SDC, SS and FF), with placement parasitics after the tree, the global router's estimate
after global routing, and extraction at the end. Insertion counts from the inputs of the buffers
on the clock pin's net.

Tree trial on the 24-bit placement (run te6c)
---------------------------------------------

While ``TAG_WIDTH`` was still 24, the placement of ``bb2ddb8`` was used to try the clock-tree
scripts. The tree builder found the 36 clock gates, built a tree under each, and delayed the 380
ungated registers with a chain of seven ``BUFx12f`` at their root to meet the gated branches.
Grouped by branch, the registers behind each gate arrived within a few ps of each other, between
229 and 264 ps (means at SS), and the ungated ones last, at 262 to 277 ps. The macro buffers, fed
from the net above the nearest leaf, drove 50 fF each from a slow edge and clocked the macros 40
to 60 ps after the registers' mean::

    1267.2  clkbuf_regs_0_core_clk/Y       (BUFx12f)  after seven delay buffers
    1324.9  clkbuf_1_0__f_core_clk_regs/Y  (BUFx12f)  fanout 16, 54.6 fF, slew 69.0
    1387.6  clkbuf_macro_6/Y               (BUFx12f)  50.7 fF, slew 65.0
    1394.6  g_lane[0].u_lane.u_state_low.u_macro/wclk

Two steps were added after the tree: the macro buffers move up the tree one net at a time while
the macros' clock is more than 10 ps late, and then the ungated branch's delay buffers come out
one at a time while those registers are more than 8 ps late. Their order matters, since the macro
buffers hang on the ungated tree and slow it. On the same placement:

==========================  ===============  ===============
figure at SS                stock            with both steps
==========================  ===============  ===============
mean clock arrival          243.1 ps         241.8 ps
skew                        55.2 ps          43.9 ps
macro clock                 285 to 306 ps    195 to 217 ps
setup WNS                   -1.2 ps          +2.3 ps
hold buffers, share         4,183, 5.30%     3,208, 4.12%
==========================  ===============  ===============

Arrivals in this trial count from the clock source, with the station buffer on the clock pin.

First pass at TAG_WIDTH 20 (runs te7 to te9)
--------------------------------------------

The outline went to 79.9 x 166.3 um for 53% after the narrower tags (from 82.1), and the RTL of
``73eb247`` was placed at +44.7 ps. In the tree's session the macro buffers moved three nets up
(57.5 ps late to 4.7), three delay buffers came out of the ungated branch (51.4 ps late to 2.6),
and the mean arrival at SS was 215.9 ps, which became the port scheduler's target. Repair took a
setup margin of 25 ps. The reset input's worst placed path, +28 ps into the virtual-time registers,
was buffered by that repair. Detailed routing took 61 minutes and ended with no violation.

======================  =========  =========  =========
figure                  tree       global     final
                                   route
======================  =========  =========  =========
setup WNS SS            +25.8      +21.4      +29.1
hold WNS FF             +6.9       +7.6       +3.6
insertion SS, mean      214.6      219.9      200.7
insertion SS, most      243.1      247.6      230.9
skew SS, FF             39, 25     39, 26     41, 27
macro clock SS          165-188    171-188    152-165
hold buffers            3,276      3,425      3,425
hold share of area      4.40%      4.59%      4.59%
overflow, violations               0          0
cells                   41,003     41,153     41,153
======================  =========  =========  =========

The worst setup paths at the end start at ``rst_n`` (+29.1 ps into
``g_lane[2].u_lane.u_virtual_time.u_vtime_gate``), and the worst hold path is the input
``vtime_valid[1]`` (+3.6 ps at FF). The skew of 41 ps is the spread between the gated branches,
whose means lie 35 ps apart.

Sign-off of te9 (synthesis of ``5d64798`` gave the same netlist) failed only in mutants and static
drop, beside the pending rows written before the run, which no longer matched anything::

    FAIL  mutants      1 of 2 items passed, 1482 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent, 1 set aside)
    OPEN  ir           1 of 2 items passed, 1106 s
            fail drop/VDD: 1.0209 % (at most 1), 7.15 mV at clkbuf_macro_0 (26.514, 161.19)

Setup +29.1 ps and hold +3.7 ps, DRC, LVS, routing, clocks, equivalence and gate simulation all
passed. The drop is local: in 10 um squares it stays under 2.3 mV but at the macro buffers of
each lane (3.4 to 7.1 mV), and reaches 7.1 mV where lane 3's two macro buffers stand one above the
other at the west end of a row beside the inner macro column. The nearest VDD strap is 2.8 um east of the
row's end, so their 50 fF loads draw through one side of the rail. The macro buffers are now
placed midway between their macro's clock pins and the leaf buffer that they were first fed from.

Second pass (run te10)
----------------------

The flow SDC's 5 ps edge for hold (see the port scheduler's record) reran synthesis and
placement, which came out the same, and the macro buffers stood midway between their pins and the
leaf buffer they were first fed from.

======================  =========  =========  =========
figure                  tree       global     final
                                   route
======================  =========  =========  =========
setup WNS SS                       +21.7      +27.2
hold WNS FF                        +14.2      +11.8
insertion SS, mean                 219.8      200.8
skew SS, FF                        39, 25     39, 26
macro clock SS                     166-190    149-166
hold buffers                       3,803      3,803
overflow, violations               0          0
cells                              41,531     41,531
======================  =========  =========  =========

Hold at FF rose from +3.6 to +11.8 ps for 378 more hold buffers (4.59% to 5.07% of the area).
Sign-off was open on mutants, on the record and again on static drop::

    OPEN  ir           1 of 2 items passed, 1167 s
            fail drop/VDD: 1.0181 % (at most 1), 7.13 mV at input265 (26.379, 148.77)

The midway point lay inside the inner column or its halo, so both of lane 3's macro buffers were
legalized back to the west end of a row, 13 um lower than before, beside a port buffer. The macro
buffers now stand beside the nearest leaf buffer that is at least one strap pitch (5.4 um) clear
of every macro, and are fed from that leaf's input net.

Not checked
-----------

Flat timing with the top, and the views written from the routed database, were not run.


Macro buffers clear of the macros (te11)
----------------------------------------

The tag engine was built again from its floorplan with the macro buffers beside a leaf buffer
clear of the macros (commit ``3fdb1d3``), and with the flow's 5 ps input edge for hold.

======================  =========  =========
figure                  global     final
                        route
======================  =========  =========
setup WNS SS            +21.7      +29.0
hold WNS FF             +14.2      +11.6
insertion SS, mean      219.8      200.6
skew SS, FF             39, 25     40, 26
macro clock SS          166-190    151-172
hold buffers            3,857      3,857 (5.14%)
overflow, violations    0          0
cells                   41,585     41,585
======================  =========  =========

Static drop passed, so its pending row went, and with the new bench scenarios the mutant check
passed too (27 of 30). The sign-off run before the record failed only on that row::

    FAIL  ir           2 of 3 items passed, 839 s
            fail pending/drop/VDD: nothing fails under the pending row tag_engine:ir:drop/VDD: remove the row

Sign-off at the final stage: setup +30.0 ps, hold +11.6 ps, power 31.3 mW, every other check
passed. The pending rows went, and the next whole run wrote the record (``--record``) and ended
``SIGNOFF PASS tag_engine: 27 passed``.
