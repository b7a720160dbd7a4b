Port scheduler from placement to GDS
====================================

The port scheduler was taken from its placed database through the clock tree, repair, global and
detailed routing, fillers and GDS with ``make port_scheduler-finish``, on four cores, and signed
off with ``signoff run signoff/port_scheduler.toml -j 4`` (``make port_scheduler-signoff``). Three
passes were made. Each restarted from the first stage whose inputs changed. Timing figures are
the stage reports' (``func``, sign-off SDC, SS and FF), with placement parasitics after the tree,
the global router's estimate after global routing, and extraction at the end.

Pass 1 (run ps6)
----------------

The placement of ``87e5c42`` (+82.0 ps at SS with ideal clocks) got a tree of ``BUFx12f`` with
clock wires estimated on M5. The tree builder built a tree under each of the nine clock gates and
put three delay buffers at the root of the ungated registers. The register files' clock pins,
taken off before the tree, were hung on buffers of their own fed from the net above the nearest
leaf buffer. Detailed routing took 56 minutes and ended with no violation.

======================  =========  =========  =========
figure                  tree       global     final
                                   route
======================  =========  =========  =========
setup WNS SS            +63.9      +24.6      +0.2
hold WNS FF             +10.0      +9.0       +4.3
mean clock arrival SS   177.7      182.9      173.9
skew SS, FF             12, 12     14, 15     15, 16
macro clock SS          196-201    200-206    190-199
hold buffers            486        520        520
hold share of area      1.03%      1.10%      1.10%
overflow, violations               0          0
cells                   28,283     28,317     28,317
======================  =========  =========  =========

Arrivals here count from the clock source, with the station buffer that the SDC puts on the clock
pin (2 ps). The worst path at the end was the leaf word select seen at placement, now through a
chain of four buffers built by ``repair_design``, each with 50 loads and 130 to 160 ps of slew::

    185.1  u_dequeue.clear_bucket[5]/CLK
    277.6  u_dequeue.clear_bucket[5]/QN   (SDFHx4)   fanout 40
    818.9  place3322/Y                    (BUFx6f)   fourth buffer, fanout 66
   1238.8  u_tree.clear_word_bits[4]/D               slack +0.2

Global routing read that path 25 ps better than extraction did. The sign-off run first failed on
a bench limit and on the partitions' assertions under gate simulation (see the record of the port
scheduler's sign-off), and passed once both were changed.

Pass 2 (run ps7)
----------------

The tag engine's tree came out about 42 ps longer (216 ps mean arrival at SS in its own tree
session against 174 ps), so the port scheduler got ``CLOCK_TARGET_PS = 216``: two ``BUFx4f`` at
its root brought it from 173.5 to 214.4 ps in the tree's session. Repair after the tree and after
global routing took a setup margin of 25 ps, the difference seen in pass 1. The macro buffers
moved one net up the tree (from 19.9 ps after the registers' mean to 14.6 ps before it), and the
ungated registers, 6.4 ps after the gated ones, kept their delay buffers. The RTL was ``73eb247``
and then ``5d64798``, whose changes touch only assertions, and synthesis gave the same netlist.

======================  =========  =========  =========
figure                  tree       global     final
                                   route
======================  =========  =========  =========
setup WNS SS            +53.0      +41.6      +28.0
hold WNS FF             +9.9       +8.9       +0.1
insertion SS, mean      209.0      214.6      204.9
insertion SS, most      223.7      230.7      220.8
skew SS, FF             22, 20     23, 23     22, 21
macro clock SS          193-198    196-202    189-198
hold buffers            482        511        511
hold share of area      1.02%      1.08%      1.08%
overflow, violations               0          0
cells                   28,281     28,310     28,310
======================  =========  =========  =========

From this pass on, insertion counts from the inputs of the buffers on the clock pin's net.

Sign-off failed on slack and on the record of pass 1's setup slack::

    FAIL  slack        34 of 36 items passed, 316 s
            fail hold/func/FF: -0.00023 ns (at least 0), rst_n to reset_n$_DFF_P_/D; 1 of 6427 endpoints miss
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.027986, recorded as 0.000219 (within 0.0224)

The reset path is one ``BUFx2`` from the pin to the register, 33 ps at FF, against 26 ps of
clock difference between the mean register and the capture register, 10 ps of uncertainty and
the hold time. The flow SDC gave every input a 30 ps edge, for hold as well, where the station
buffer of the sign-off SDC gives 4.5 ps, so the flow saw the buffer slower than it is. On the
final database the same path reads:

=====================================  ===========
SDC                                    hold at FF
=====================================  ===========
flow, 30 ps edge                       +6.2 ps
flow, 5 ps edge for hold               -4.7 ps
sign-off (station buffer)              -0.2 ps
=====================================  ===========

A hold margin of 25 ps instead of 15 was tried first on this tree: it passed the reset path with
20.5 ps to spare at FF, but the hold buffers grew from 1.0% to 5.7% of the cell area, because
every scan link took the extra margin too, so it was dropped. The flow SDCs now give inputs 5 ps
for hold and 30 ps for setup.

Pass 3 (run ps8)
----------------

Synthesis and placement reran for the new flow SDC and gave the same netlist and placement. The
macro buffers now stood midway between their pins and their leaf buffer, a change made for the tag
engine's static drop (see the tag engine's record).

======================  =========  =========  =========
figure                  tree       global     final
                                   route
======================  =========  =========  =========
setup WNS SS                       +42.3      +22.5
hold WNS FF                        +14.7      +8.3
insertion SS, mean                 214.7      205.1
skew SS, FF                        25, 24     24, 23
macro clock SS                     198-212    190-203
hold buffers                       543        543
overflow, violations               0          0
cells                              28,342     28,342
======================  =========  =========  =========

The hold buffers took 1.14% of the cell area. The reset path ended at +11.1 ps at FF, and the worst
hold path at +8.3 ps, into a head macro's write data. Sign-off passed every check and failed only
the two pending rows written after run ps7, which no longer matched a failure::

    FAIL  slack        36 of 37 items passed, 404 s
            fail pending/hold/*/FF: nothing fails under the pending row port_scheduler:slack:hold/*/FF: remove the row
    SIGNOFF FAIL port_scheduler (not signed off): 26 passed; failed: slack, record

Setup +22.5 ps, hold +8.3 ps, static drop, power (13.0 mW), DRC and LVS passed.

Not checked
-----------

Flat timing with the top, and the views written from the routed database, were not run.


Rebuilt with the shared clock-tree change (ps9)
-----------------------------------------------

The port scheduler was built again from its floorplan with the flow of commit ``3fdb1d3``, whose
macro-buffer placement it shares with the tag engine. Final stage: setup +24.8 ps at SS, hold
+10.5 ps at FF, insertion 198 to 223 ps at SS (skew 25 ps), 549 hold buffers (1.16% of the cell
area), no router violation. The first sign-off run failed only the record, since setup had moved
from +0.2 ps to +24.8 ps::

    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.024818, recorded as 0.000219 (within 0.0224)

The slack figures were recorded (``--only slack --record``), and the next whole run ended
``SIGNOFF PASS port_scheduler: 28 passed``.
