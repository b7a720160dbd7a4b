Top level clock tree and routing, first passes
==============================================

These runs took the top from its placement through the H-tree, the tree builder, global and
detailed routing to a first GDS. Each changed the clock tree or the routing scripts in
``flow/packet_scheduler/`` (Clock note). Runs top8 to top10 used the RTL at ``TAG_WIDTH`` 24 or 20
with partition views of varying age, and stopped at the tree or at global routing. Run top11 is
the first full pass, with both partitions' routed views at ``TAG_WIDTH`` 20.


Views of placed partitions (top8)
---------------------------------

The first tree was built over views written from the partitions' placed databases. Such a view
has an ideal clock inside and loads its clock pin with every flop's clock pin, about 1.4 pF for the
tag engine. The taps then arrived after a nanosecond and hold repair ran out of buffers on the
partitions' inputs::

   [INFO FLW-0052] sixth branch: partitions' flops at 1056.3 ps, top's flops 518.9 ps earlier
   ... -603.419 | -203434.359 | u_tag_engine/scan_in[0]

``make abstracts`` now writes the views from the newest of each partition's final, routed, clock
tree and placed databases, with its tree propagated, and writes the partition's own clock latency
beside each view. The views are written again whenever that database changes.


One sixth branch at the root (top9)
-----------------------------------

With views that carried the partitions' trees, the sixth branch was first a single root beside
the H's root. The tree builder's tree from there reached the top's flops, 1,445 of them in the
west strip 200 um away, only after 370 ps at SS, so they arrived 165 ps after the partitions' flops,
and hold repair again ran out of buffers::

   [WARNING FLW-0053] the top's flops arrive 164.8 ps after the partitions' flops
   [INFO RSZ-0032] Inserted 3519 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The branch now has two roots: the west one on the lead, where the lead passes nearest the west
loads, and the east one beside the root. Both get delay buffers until their flops arrive with the
partitions' flops. The clock gates leave the branch for the tree builder, which gave them a tree
of their own with arrivals spread over 108 ps, and join the built tree afterwards. A trial on the
same placement gave the top's flops 361 to 508 ps with the gates on the builder's tree, and 410 to
495 ps with the gates moved to their flops and rehung by arrival.


Global routing onto the port schedulers' pins (top10)
-----------------------------------------------------

Global routing counts a block's layers as full over the whole block, so it found no path to the
M6 clock pin in the middle of a port scheduler without overflow. All 343 cells of overflow came
from the two nets that drive these pins, and the flow's incremental route after repair stopped on
them::

   172 srcs: net:clock_bar_west
   171 srcs: net:clock_bar_east
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Allowing the overflow in the incremental routes left no routes to estimate from
(``[ERROR EST-0005]``). The four pins now leave their nets for global routing and its repair
(``clock_layers.tcl``) and join them again afterwards with guides of their own, an M7 column from
the bar buffer to each pin (``clock_guides.tcl``). The abstract's obstruction has a hole at each
signal pin, so the detailed router reaches the pin from M7. Global routing then ended with no
overflow.


First full pass (top11)
-----------------------

=============================  ===================  ===================  ===================
figure                         after the tree       global route         final, extracted
=============================  ===================  ===================  ===================
setup WNS, SS                  +9.2 ps              -28.5 ps             (not valid, below)
hold WNS, SS / FF              +14.3 / +4.9 ps      n/a                  (not valid)
top's flops, SS                387 to 537 ps        n/a                  (not valid)
hold buffers                   1,348 (4.97%)        1,690 (6.04%)        1,690
overflow                       n/a                  0                    n/a
router violations              n/a                  n/a                  3
=============================  ===================  ===================  ===================

Detailed routing took 52 minutes and left three markers of M6's rectangle rule where the tag
engine's arm, at twice the width, meets the tag engine's pin. The H's nets now keep the stock
width and take twice the spacing.

The final figures are not valid: each net of the H carried its buffer's name, and the SPEF reader
took the net's nodes (``clock_arm_tag:33``) for pins of that instance, so the H lost its
parasitics (``STA-1652 ... pin clock_arm_tag:33 not found``) and the taps read 102 ps. The
sign-off command's first look at this database (``--only logic,layout,timing,lvs,levels,goals``)
found the same, and Yosys refused the final netlist for the same reason::

   ERROR: Cannot add cell `\clock_arm_tag' because a signal with the same name was already created

The nets of the H are now named after their buffers with ``_output`` added. The same look passed
placement, macros, grid, LVS (traced to the cells' pins) and corners, and failed routing on the
three markers above.


Global route with the names fixed (top12)
-----------------------------------------

With the H's nets renamed, the top was built again from synthesis to global routing over the
partitions' routed views. Global routing had no overflow, but timing at its end was far off:

=============================  ===================  ===================
figure                         after the tree       global route
=============================  ===================  ===================
setup WNS, SS                  +13.3 ps             -123.8 ps
hold WNS, FF                   +5.0 ps              -32.1 ps
taps, SS                       227 to 238 ps        195 to 212 ps
all flops, SS                  384 to 473 ps        374 to 548 ps
=============================  ===================  ===================

Three causes, each read from the paths and the arrivals:

- ``scan_in[10]`` reached port scheduler 3 from the southwest corner through 470 ps of wire and
  buffers after its 450 ps budget in ``func`` (slew 377 ps at the pin). The chains of the port
  schedulers now leave the south edge below each partition's own scan pins.
- The hold misses were all on the port schedulers' outputs into the top's stations. The drops'
  pins had been taken off their nets for global routing and its repair, so that repair saw no
  clock at the port schedulers. The drops' nets are now marked special instead, which global
  routing skips, and stay connected.
- The placement estimate takes every clock wire at M5's resistance. On M6 and M7 the H came out
  25 to 33 ps faster, while the top's own tree barely moved, so the balance had placed the top's
  flops about 25 ps after the partitions'. The balance now aims at the arrivals of one global
  route run inside the tree stage.

The database was routed in detail on the side to see the H's wires through the detailed router
(result below).


Trials from the same placement (top13, top14)
---------------------------------------------

Both trials ran the tree stage and global routing again on a copy of a placement with the new
pins, over the same partition views as top12.

=============================  ===================  ===================
figure at global route         top13, two roots     top14, three roots
=============================  ===================  ===================
setup WNS, SS                  +9.2 ps              +21.6 ps
hold WNS, FF                   +3.3 ps              +3.4 ps
taps, SS                       193.1 to 210.8 ps    192.9 to 211.4 ps
all flops, SS                  350 to 518 ps        384 to 490 ps
hold buffers                   1,452 (5.27%)        911 (3.36%)
=============================  ===================  ===================

In top13 the top's flops in the tag channel hung on the west root, and the tree builder reached
them from the west strip across the tag engine, which the top crosses on M7 only. Once routed
they arrived 470 to 506 ps against 380 to 434 ps in the west strip. In top14 the tag channel has
a root of its own beside the arm buffer. The spread of all flops, 106 ps at SS, is still above
the 100 ps target. The tag engine's view in these trials came from run te10, whose own flops
spread over 80 ps (148 to 229 ps); its rebuilt tree (te11) spreads 39 ps at global routing.


Second full pass (top15, top16)
-------------------------------

Run top15 built the top by make from synthesis to GDS over the views of the partitions' routed
databases of runs ps9 and te11, with three roots on the sixth branch. Run top16 took a copy of
top15's placement and ran the committed flow of the next commit (clock gates split by channel)
from the tree stage to GDS, with the same four threads, in a build folder of its own. Its results
were then copied into the top's build folder, where make would rebuild them from the same
placement.

=============================  ===================  ===================
figure, final (extracted)      top15                top16
=============================  ===================  ===================
setup WNS, SS                  -24.0 ps             +7.7 ps
hold WNS, FF                   -3.9 ps              -0.2 ps
taps, SS                       173.2 to 186.1 ps    172.0 to 184.9 ps
taps, FF                       116.0 to 129.6 ps    115.2 to 129.6 ps
top's flops, SS                343.6 to 499.5 ps    337.9 to 407.8 ps
top's flops, FF                213.3 to 341.2 ps    210.6 to 277.9 ps
hold buffers                   1,055 (3.88%)        865 (3.21%)
router violations              3                    3
cells                          13,167               12,973
=============================  ===================  ===================

The stage report reads the sign-off SDC with the flow's extraction, one corner a session as
sign-off does. In top15 port 0's decision FIFO, 120 flops behind one gate spread over the west
strip, the south channel and the tag channel, arrived up to 100 ps after the rest and broke the
clock slew limit at 20 of them (257 ps against 60 ps). Split into four gates in top16, the top's
own flops fell within 70 ps at both corners.

The taps came out about 20 ps earlier once extracted than at global routing (172 to 185 against
193 to 212 ps at SS), since the router's estimate takes the H's wires at a higher resistance
than the extraction gives M6 and M7. The balance aims at the global router's figures, so the
top's flops now arrive a little before the partitions' (Clock note).

The three router violations are M6's rectangle rule where the tag engine's arm meets the tag
engine's clock pin (0.48 by 0.16 um on the partition's east edge): the router enters the pin from
the side on M6, and the pin and the wire together are no rectangle. A trial on the database of
top12 gave the arm net guides that reach the pin only from M7 through an M7 jog over it; the
router still entered from the side, with the same three markers at its eleventh iteration, and
was stopped there. A second trial on the routed database of top12 took up the arm's wires and
routed them again with vias allowed into M6 and M7 pins; the router went over the whole design
again, and the trial was stopped unfinished after 25 minutes. A pin of the wire's width on one of the top's M6 tracks, in the tag engine's next
build, would let the wire meet it end to end.

Sign-off of top16
~~~~~~~~~~~~~~~~~

The whole sign-off run read top16's results from its own build folder (``-D results=``), with
both partitions' whole runs under ``build/signoff`` saying PASS. Setup and hold passed in both
modes at SS, TT and FF (setup +7.7 ps at SS, hold +1.0 ps at FF), as did design, bench, coverage,
mutants (29 of 30), gate simulation, equivalence, structure, crossings, placement, macros,
grid, power (91.3 mW), DRC (on 132 of the die's 660 windows, as the deck draws them), LVS (traced
to the cells' pins), corners, parasitics, levels, the goal of 1,000 decisions per 1,000 cycles
and the constraint checks. These stay open::

    OPEN  electrical   slew/func/SS: 29 pins over; worst input146/Y 0.3983 ns (at most 0.32)
    OPEN  clocks       slew/func/TT: 183.85 ps (at most 60), g_port[3].u_credit_input.credit_accepted ... 14 of 2494 pins over
    OPEN  routing      rules/Rect_Only/M6: 3 ... clock_arm_tag_output at 93.968 93.120 um ...
    OPEN  ir           drop/VDD: 2.4144 % (at most 2), 16.9 mV at u_tag_engine (54.024, 93.213)
    OPEN  record       runs/signoff.csv has no row for packet_scheduler

That run started before the pending rows were written for these items, so it also failed each
old row under which nothing failed. A second run of electrical, clocks, slack, routing, record
and levels with the new rows ended open on exactly these.

The static drop first read 4.7% on VDD and 2.7% on VSS (top15) with one feed point a bump. With
each bump's 16 um pad feeding its strap at nine points, it read 2.41% on VDD and passed on VSS.
