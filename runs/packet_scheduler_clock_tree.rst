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
