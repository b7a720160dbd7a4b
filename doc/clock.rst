Clock note
==========

The subsystem has one clock, ``core_clk``, which enters at the pin in the southwest corner. Its
tree has two levels. At the top, an H-tree built by script carries the clock from the pin to one
tap per partition: the clock pin in the middle of each port scheduler and the clock pin on the
tag engine's east edge. Inside each partition its own flow builds a tree from that pin to the
partition's flops and register files. The top's own flops hang on a sixth branch, which the tree
builder completes and the script then balances to the partitions' flops.

``flow/packet_scheduler/htree.tcl`` builds the H before the tree builder runs, and
``flow/packet_scheduler/clock_balance.tcl`` finishes it after. Both find every object by query:
the partitions by their masters, the port schedulers by where they stand, the taps by their clock
pins, the branch loads by where they lie. make reruns both with the top's clock tree stage, and
``make packet_scheduler-htree`` writes the tap-arrival report (``build/htree/tap_arrivals.rpt``)
from the latest database. All coordinates are in um from the die's southwest corner.


Lead
----

The lead runs from the pin east along the south edge on M6, under the tag engine and in the gap
under port schedulers 0 and 1, to the column channel, then north on M7 to the root. It is 201.0
east and 96.7 north, 297.7 in all (299.9 in release 1.0). A buffer stands at the pin and two more
follow at equal distances of 99.2, which keeps each M6 or M7 segment short enough for a clock slew
under 60 ps.


The H
-----

The root stands where the column channel meets the middle channel, at the centre of the port
scheduler array. From it the bar runs along the middle channel on M6 to a buffer above each
column's clock pins, and from each of these two buffers an M7 drop of 50.9 south and 51.1 north
reaches the two port schedulers' pins. The tag engine's arm has a buffer of its own beside the
west bar buffer, so it shares the bar's first leg, and its own leg runs 55.9 west along the
middle channel to the tag engine's pin at the edge of the tag channel. Places and lengths are
those of run top21.

================== =======================  ===========  ==========================================
buffer             cell                     place        drives
================== =======================  ===========  ==========================================
``clock_lead_0``   ``BUFx16f_ASAP7_75t_L``  2.2, 1.2     the lead's first 99
``clock_lead_1``   ``BUFx16f_ASAP7_75t_L``  100.3, 1.2   the lead's second 99
``clock_lead_2``   ``BUFx16f_ASAP7_75t_L``  199.7, 1.2   the lead's last 2 east and 97 north
``clock_root``     ``BUFx24_ASAP7_75t_L``   202.2, 97.9  the bar, the arm buffer, the east branch
``clock_bar_west`` ``BUFx16f_ASAP7_75t_L``  148.6, 97.9  the drops to port schedulers 0 and 2
``clock_bar_east`` ``BUFx16f_ASAP7_75t_L``  255.8, 97.9  the drops to port schedulers 1 and 3
``clock_arm_tag``  ``BUFx16f_ASAP7_75t_L``  146.6, 97.9  the arm to the tag engine
================== =======================  ===========  ==========================================

================  =====================  =====================  ==================
tap               pin                    place                  wire from the root
================  =====================  =====================  ==================
tag engine        M6, east edge          90.7, 98.3             56 + 56
port scheduler 0  M6, centre             148.6, 47.0            54 + 51
port scheduler 1  M6, centre             255.8, 47.0            54 + 51
port scheduler 2  M6, centre (mirrored)  148.6, 149.0           54 + 51
port scheduler 3  M6, centre (mirrored)  255.8, 149.0           54 + 51
================  =====================  =====================  ==================

Every net of the lead and the H has twice the width and spacing on M6 and M7. Global routing
keeps clock nets that drive no register on M6 and M7, and since the partitions obstruct M1 to M6
over their whole outline, M6 stays in the channels. The drops need one more step: the global
router counts a block's layers as full over the whole block and finds no path to a pin in its
middle (it took 50 of M4 or M6 through the obstruction for each drop, about 170 cells of its grid
in overflow). So the two nets that drive the port schedulers' pins are marked special, which
global routing skips, and afterwards get guides of their own: an M7 column from the bar buffer
to each pin and M6 at the pin. The pins stay on their nets, so the repair after global routing
times the port schedulers' boundaries with their clock. In run top12 the pins were taken off
their nets instead, and that repair left hold at the port schedulers' outputs 32 ps short at FF. The abstract's M6 obstruction has a hole at the pin, so the detailed
router drops onto it from M7.


Sixth branch
------------

The top's 2,494 flops and 24 clock gates stand mostly west of the port schedulers: 1,445 in the
west strip, 736 around the tag engine and in the tag channel, 305 in the middle channel. A tree
built from the root reached them only after 370 ps at SS, when the partitions' flops arrive at
about 410 ps, since the root lies 200 from the west strip. The branch therefore has three roots:

- ``clock_branch_west`` takes every load west of the tag engine's east edge, and is fed from
  the lead where the lead passes nearest those loads (``clock_lead_0``'s net, 19 from the pin).
- ``clock_branch_tag`` takes the loads in the tag channel, between the tag engine and the port
  schedulers, and is fed from the root beside the arm buffer.
- ``clock_branch_east`` takes the loads in the middle channel and the east strip, and is fed
  from the root.

With two roots the tag channel hung on the west root, and the builder's tree reached it from the
west strip across the tag engine, which the top crosses on M7 only. Once routed, its flops came
50 to 80 ps after the west strip's, and the top's flops spread from 380 to 559 ps at SS (run
top13). With its own root the spread of all flops, the partitions' included, fell to 384 to
490 ps at global routing (run top14).

A clock gate whose flops lie far apart is split before the tree is built. Its flops are grouped
by channel (west of the tag engine's east edge, the tag channel, east of it), a group wider than
60 um is halved along its longer side until none is, and each group beyond the first gets a copy
of the gate on the same clock, enable and test enable. The placer had spread port 0's decision
FIFO (120 flops behind one gate) over the west strip, the south channel and the tag channel, and
the gate's tree reached its farthest flops 80 to 100 ps after the other flops of its branch (run
top15). Three gates are split, into eight, and the spread of the top's flops at global routing
fell from 374 to 512 ps to 378 to 448 ps at SS (run top16).

After the tree is built, a flop more than 40 um from its leaf buffer gets a leaf buffer
(``BUFx6f``) of its own, one for each group of such flops within 30 um. The partitions leave the
builder only the channels and strips for its buffers, and port 3's credit flops in the east strip
hung on a leaf net of 151 um from the middle channel, whose slew reached 184 ps at TT against
60 ps (run top16). Eight such buffers went in (run top18), and the worst clock slew at TT fell to
45.7 ps. The tree builder's own repair of long clock nets adds buffers (``wire*``) on the leaf
nets; the pass takes such a buffer as the driver of a leaf net, and counts only register clock
pins as flops. Before it did, one of them in the middle channel drove port 3's credit-ready
station and credit input register in the east strip from 107 um away, and their clock slew read
64.2 ps at TT (run top22); it now gives them a leaf buffer beside them (run top22b).

The tag engine's arm buffer is a ``BUFx16f``, as the bars are. With a ``BUFx12f`` the tag
engine's pin saw 60 ps of slew and arrived 12 ps after the port schedulers' (run top16). Its pin
is now as wide as the arm's wire and lies on one of the top's M6 tracks, so the arm meets it end
to end, which cleared the three M6 rectangle-rule markers at that pin.

The tree builder builds all three (``clock_tree_synthesis -clk_nets``, so the H is not buffered
again) and the trees behind the clock gates. It would give the clock gates a tree of their own,
whose arrivals spread over 100 ps, so the gates leave the branch before it runs. Afterwards each
gate joins its branch's tree on the net whose arrival suits it, and a gate that the placer put far
from its flops is first moved to their middle (the credit counters' gates of ports 0 and 1 stood
120 from their flops). Then each root gets delay buffers (``BUFx4f``) at its input until its
flops' mean arrival at SS is within half a buffer's delay of the mean arrival at the partitions'
flops: the tap arrival plus the partition's own mean latency, which make abstracts measures on the
partition's database and writes beside its views (``build/abstracts/NAME_CORNER.clock``).

The placement estimate takes every clock wire at M5's resistance. The H runs on M6 and M7, so in
run top12 the estimate read the taps 25 to 33 ps later than global routing did, while the
branches' own trees moved by less than 20 ps, so the branches came out about 25 ps after the
partitions' flops. The balance therefore runs one global route first, with the routing stage's
settings, and takes from it the error of the partitions' mean and of each branch's mean. The
delay buffers then aim at the arrivals that global routing gives.


Trim on the extraction
----------------------

Balancing each root's mean leaves the flops nearest the root early. In run top20 the virtual-time
and insert stations of ports 1 and 3, in the middle channel beside the root, arrived at 344.8 ps
at SS, 48 ps before the partitions' flops, while port 0's decision FIFO arrived at 437.1 ps, and
these two ends set the skew at 92.3 ps. Neither estimate sees it: on the global router's estimate
the same stations came only 22 ps early.

The top's ECO stage (``route_eco.tcl``) therefore trims the clock on the extraction of the routed
top, before its repair. Every top flop that arrives more than 25 ps before the partitions' mean
at SS moves onto a ``BUFx4f`` of its own, placed at the middle of the flops that it takes from
the same clock net, and a second one goes in front where one buffer (16.5 ps) is not enough. The
partitions' mean is each tap's arrival plus the partition's own mean latency, which counts the
register files and so reads about 7 ps under flat timing's mean over the flops. No flop is moved
past 40 ps after that mean. An edge register, one timed from the event, decision-ready or credit
ports, stays where it is when its path from the port holds by less than 15 ps: the hold budget at
the port is 0 ps, and in run top21a the trim had moved port 1's event input registers, whose hold
at FF came out at +0.7 ps. The repair that
follows mends the hold of the moved flops' inputs, and the whole top is routed again.

The repair mends setup with ``scan_enable`` held at 0, as in ``func``, and hold with it free.
Left free, ``scan_enable`` is data at the functional period into every scan flop and clock gate,
a path that no mode times that way: in run top25b the setup repair stopped on port scheduler 3's
``scan_enable`` pin at -13.8 ps and did not reach ``core_rst_n``'s path to the credit inputs. Shift
mode times the ``scan_enable`` tree against the shift period.

Before the hold repair the ECO reads the flow SDC again, so that the port budgets count from the
flop nearest the mean arrival on the trimmed tree and the extraction, as sign-off takes them,
and the inputs' hold is repaired 30 ps deeper than the rest. Flat timing takes the ports from the
flop nearest the mean of every flop in the subsystem, which arrived 4.8 ps before the top's own
at FF in run top27, and the repair's estimate of the nets it makes read up to 19 ps more hold than
the extraction after routing. With 10 ps (run top27b) ``scan_enable``'s path to port 0's credit
counter held -3.3 ps flat at FF in ``shift``; with 30 ps (run top27c) every flat path holds. The
routed result then gets the partitions' threshold swap (Partition flow note, Routed ECO).

The stations have hundreds of ps of setup slack on both sides, so a later clock costs no setup.
The late end is left as built. Its flops belong to the ports' decision output logic, which
captures the decision-ready input paths, the top's most critical setup paths, so an earlier clock
there would cost setup. Run top19 moved the FIFO gates to earlier nets and lost 46 ps of setup at
global routing, though run top19r traced that loss to the repair of one decision-ready path rather
than to the gates (run record "Outline of 1.6:1 and skew with room").

One kind of late flop is moved instead. Before the trim, the ECO moves every top flop that
arrives more than 80 ps after the partitions' mean at SS (``late_flops.tcl``), together with the
leaf buffer of its own where it has one, beside the driver of the net that feeds them; the
legalization and repair that follow place it and mend its data paths. The top's flops otherwise
came up to 62 ps after that mean (runs top24 and top25), so the limit moves only a flop that the
placer has left apart from the others. The rule was written for run top25's reset register, which
drives every partition's ``rst_n``: it stood in the rows south of port scheduler 0, and its own
leaf buffer beside it was fed from the middle channel round the partition, 535 ps at SS on the
global router's estimate, 156 ps after the mean. On the extraction of the routed top, which the
ECO reads, the same register came at 442.3 ps, 62 ps after the mean and 13 ps after the next
flop, so the rule moved nothing in top25. It was run on top25's globally routed database in a
scratch session, where it moved that register and its leaf buffer beside the east branch's
buffer that feeds them.


Latency budget
--------------

The insertion delay from the pin to any flop or register file must be at most 595 ps at SS, and
the skew across the subsystem, over every flop and register-file clock pin, at most 100 ps. The
partitions' own trees, as routed, take these latencies from their clock pins:

==================  ==============  ==============
partition           SS, ps          FF, ps
==================  ==============  ==============
``port_scheduler``  194 to 226      116 to 139
``tag_engine``      154 to 233      99 to 142
==================  ==============  ==============

With taps at about 235 ps at SS, the partitions' flops arrive between about 390 and 470 ps, which
leaves 125 ps of the insertion budget. The tag engine's spread (79 ps at SS) takes most of the
skew budget, so the top's own flops must arrive within that window: the sixth branch is balanced
to its mean.


Measured arrivals
-----------------

The tap-arrival report gives, at SS and at FF, each tap's arrival midway between early and late
with the sign-off SDC's derates, its slew and the spread of the five, the H-tree's buffers, and
the arrivals at every flop and at the read and write clock pins of every register file. These are
timed in place, with the partitions' netlists behind their pins, so each partition's tree sees the
slew that the H-tree gives its tap. Insertion is the latest late arrival and skew the span of the
arrivals midway between early and late, over every flop of every level and every register-file
clock pin, as flat timing counts them (Project checks). The flops and the register-file clock pins
also have a line each with their own range, before the two figures.

``make handoff`` writes the report in two sessions per corner:

- OpenSTA reads the package's own netlists and extractions of all three levels, the top's
  functional SDC from the package and the kit's Liberty, and times every flop and register-file
  clock pin.
- OpenROAD reads the top's final database and its extraction, and adds the taps and the
  H-tree's buffers with their places.

The clock pins are timed in place from the package rather than taken from the flat check's
sessions, so that an integrator can rerun the first session from the package and the kit alone,
at another corner or with the chip's own clock edge at ``core_clk``, and the report's flop figures
need nothing from the project's build folder. The second session adds no flop figure, so it needs
the top's database only for the taps and the H-tree table.

The rule then compares the report's insertion and skew with the flat sessions of
``make check-flat-timing`` at SS and at FF. A difference of more than 3 ps, or a figure that is
missing or cannot be read, stops ``make handoff``. The comparison's lines are appended to the
report. ``make packet_scheduler-htree`` runs during the flow, when there is no package yet, so it
still counts each partition's flops from its tap and its own latency range and marks the
insertion and skew as estimates. That range holds the register files' read clock pins but not
their write clock pins.

On the release 1.0 build (run top20), all figures in ps:

==========================  ==============  ==============  ==============  ==============
figure                      SS, own ranges  SS, in place    FF, own ranges  FF, in place
==========================  ==============  ==============  ==============  ==============
taps                        176.8 to 186.9  176.8 to 186.9  117.8 to 128.6  117.8 to 128.6
tap spread                  10.2            10.2            10.8            10.8
tag engine's tap slew       42.0            42.0            38.5            38.5
port schedulers' flops      371.7 to 404.9  378.4 to 405.5  233.3 to 259.2  233.1 to 258.8
tag engine's flops          334.1 to 405.9  375.8 to 410.2  226.7 to 264.3  241.8 to 266.2
top's flops                 344.8 to 437.1  344.8 to 437.1  221.1 to 281.1  221.1 to 281.1
register files' clock pins  counted above   338.5 to 388.1  counted above   228.8 to 263.2
insertion to any flop       437.1 midway    473.1           281.1 midway    300.7
skew over every flop        103.0           92.3            60.0            60.0
==========================  ==============  ==============  ==============  ==============

Flat timing gives 473.1 and 92.3 at SS and 300.7 and 60.0 at FF, equal to the in-place report.
On the 1.6:1 outline (run top21, after the trim on the extraction) the in-place report and flat
timing both give 467.4 and 80.9 ps at SS and 294.3 and 60.9 ps at FF. The report's taps spread
over 10.7 ps at SS and 11.6 ps at FF (flat timing, at the partitions' first clock buffers: 11.5 and
12.6 ps). On release 1.1's databases (run top22b, with ps11 and te14) both give 468.1 and 81.3 ps at
SS, and 304.4 ps at FF with skew 63.9 ps in the report and 63.8 ps flat; the taps spread over 11.7
and 12.9 ps (flat: 12.4 and 13.9 ps). The late end is port 3's credit input register, which now
hangs on a leaf buffer of its own in the east strip (Sixth branch).
The release 1.0 report differed for three reasons:

- A partition's own latency range, measured on its database, holds its register files' clock
  pins as well as its flops. The tag engine's earliest entry (147.2 ps from its pin) is the read
  clock of lane 1's flow-state register file, which put its range at 334.1 ps and the skew at
  103.0 ps. Its earliest flop is 184.6 ps from the pin in the same session, and the subsystem's
  earliest flop is one of the top's (344.8 ps, a virtual-time station).
- In the partition's own session the clock pin sees an ideal edge, while in place the tag
  engine's pin sees the arm's 42 ps of slew. That moves its earliest and latest flops 4.3 ps later
  at SS (the latest from 405.9 to 410.2 ps), and the port schedulers' latest flops 0.6 ps. Since
  the extremes are the top's flops, this alone does not change the skew.
- Insertion was taken at the midway arrival. Flat timing counts the late arrival, with the derate.

Counting the register files' clock pins as well would give a skew of 98.6 ps at SS. The latest
flop is the decision FIFO of port 0 (437.1 ps). That FIFO's clock gate joins the tag channel's
tree on the earliest net that passes within 30 um, which still arrives about 30 ps after its
target, and the gate's own tree adds the rest. The tag engine's tap still arrives last, 8 ps
after the port schedulers' at SS, since its arm is 10 um longer than a drop.
