Outline of 1.6:1 and skew with room
===================================

Release 1.0 was 323.136 x 190.080 um (1.70:1) against the specification's rectangle of about
1.6:1, and its skew across the subsystem was 92.3 ps at SS against 100 ps. This record covers
the runs that reshaped the partitions for an outline of 1.611:1 and balanced the top's own branch
more tightly. The plan change and its review cases O1 to O6 are in the Design review.


Why run top19 lost setup
------------------------

Run top19 let the decision FIFOs' clock gates join any net within 60 um in place of 30 um and
read -29.3 ps of setup at global routing against +16.5 ps in top18. Its record gave the earlier
capture of the gated FIFO flops as the cause, but its paths were not read. It ran again on the
placement of release 1.0 (commit ``64b8cdf`` with the search at 60 um, three threads, cores
12 to 14, run top19r) and it reproduced the figures exactly: -29.3 ps, TNS -138.6 ps.

Only one gate moved. Port 3's FIFO gate joined ``clock_branch_tag_output`` at 226.6 ps for
234.6 ps wanted, where top20 had it on ``clknet_0_clock_branch_tag_output`` at 268.2 ps. The
five failing endpoints are port 1's decision register (``decision_data[5]`` to ``[13]``), fed
from ``decision1_ready``, whose capture clock moved by 3.4 ps:

==========================  =========  =========
``decision_data[9]``, SS     top20      top19r
==========================  =========  =========
reference pin arrival        451.1      447.7
data arrival                 1429.4     1471.8
required time                1445.9     1442.5
slack                        +16.8      -29.3
==========================  =========  =========

The 42 ps came from the data path. ``decision1_ready`` enters on the west edge and reaches port 1's
decision register through an OA21 whose output crosses the west strip on three wire repeaters. In
top19r the OA21x2 drove 13.9 fF at 71.6 ps of slew (52.1 ps) and its repeaters took 47.9 and
97.4 ps, against 34.0, 65.9 and 47.4 ps in top20. The repair after the tree made other choices on
this net once the clock had changed, and the gate's move did not cost the setup. The decision
ready paths are the top's most critical ones at global routing in every run since top16, and a
repair can move them by 40 ps either way, so a clock change is judged on more than that one
figure.

The gate's own join was not the lever either. On the extraction of top20 the top's flops span
344.8 to 437.1 ps at SS. The early end is the bus stations in the middle channel near the root
(ports 1 and 3's virtual-time and insert stations, 344.8 to 352.7 ps), which the mean balance of
the east root leaves 48 ps before the partitions' flops, and the placement estimate and the global
router's estimate both miss it. The next attempt therefore measures on the extraction.


Partitions reshaped (runs ps11 and te14)
----------------------------------------

Each partition's height now comes from the outline and its width from its cells at 53%
(Floorplan note, Outline). Both were built by make from commit ``53533d7`` (port scheduler at four
threads, tag engine at eight), from synthesis results equal to release 1.0's, and judged at global
routing before the top was built:

=========================  ================  ================  ================  ================
figure                     ps10 (1.0)        ps11              te13 (1.0)        te14
=========================  ================  ================  ================  ================
outline, um                105.408 x 86.400  103.248 x 88.560  79.920 x 166.320  76.896 x 172.800
setup at global routing    n/a               +42.1             n/a               +24.8
hold at FF, global route   n/a               +14.6             n/a               +14.4
overflow                   0                 0                 0                 0
setup, sign-off            +24.8             +11.3             +42.9             +35.9
hold, sign-off (FF)        +10.5             +11.9             +11.2             +10.6
own flops at SS, ps        198.3 to 223.2    197.9 to 215.3    186.6 to 221.0    188.6 to 229.6
static drop                0.41%             0.53%             0.44%             0.61%
hold buffers (area)        1.16%             1.24%             5.28%             5.15%
cells                      28,348            28,346            41,721            41,581
=========================  ================  ================  ================  ================

Both signed off (SIGNOFF PASS, 29 checks) and were recorded in a second whole run with
``--record``, which passed the same checks. The port scheduler's worst path moved from the tree's
clear word (+24.8 ps) to the search's leaf bits (``u_search.buffer_position[0][5]`` to
``u_search.leaf_bits[4]``, +11.3 ps); it met +42.1 ps at global routing, so the change came from
detailed routing, and it was not worked on further. The taller tag engine draws more current
through its longer M5 and M6 straps, and its drop rose to 0.61% against its share of 1%.


Top on the new outline (runs top21a to top21)
---------------------------------------------

The top's scripts found every partition, pin, station and bump by query and followed the new
outline unchanged. The partition script read the channels back as planned: south channel 11.520,
north strip 11.700, middle channel 11.976 (the north row snapped 0.024 north, review case O1),
gaps of 3.456 and 3.468 around the array. The lead is 201.0 um east and 96.7 um north (297.7, was
299.9). At global routing the top met setup by +14.6 ps and hold at FF by +2.4 ps with no
overflow, on the same decision-ready paths as top20 (+16.5 ps).

The ECO stage then trimmed the clock on the extraction (Clock note, Trim on the extraction). It
took five runs from the same routed database (commits ``d36f74c`` to ``4a109c9``), each judged
on the top's final report and the first and last by sign-off:

=====================  ==============  ==============  ==============  ==============  ==============  ==============
figure (top alone)     top20 (1.0)     top21a          top21b          top21c          top21d          top21
=====================  ==============  ==============  ==============  ==============  ==============  ==============
flops trimmed          none            188, 14 nets    166, 13 nets    166, 13 nets    178, 14 nets    178, 14 nets
edge registers kept    n/a             none            all 22          all 22          10              10
ECO slew margin        10%             10%             20%             20%             20%             20%
ECO setup margin, ps   10              10              10              10              10              25
ECO hold margin, ps    8               8               12              8               12              12
don't-use cells set    no              no              no              no              no              yes
setup at SS, ps        +22.3           +13.7           -4.4            -1.2            -3.8            -2.0
hold at FF, ps         +2.6            +0.7            +4.1            -0.6            +1.5            +4.5
top's flops, SS, ps    344.8 to 437.1  352.4 to 430.8  348.3 to 430.0  347.9 to 430.7  348.9 to 431.7  347.3 to 428.2
top's flops, FF, ps    221.1 to 281.1  214.2 to 273.0  211.0 to 272.1  210.7 to 272.9  211.0 to 273.6  209.6 to 270.5
hold buffers (area)    4.49%           3.99%           5.00%           3.93%           5.01%           4.68%
=====================  ==============  ==============  ==============  ==============  ==============  ==============

Top21a's sign-off failed on one slew: the top's scan segment of chain 4 ends at a flop in the west
strip (x = 17.6) and its output buffer drives 152 um of wire to ``scan_out[4]`` under port
scheduler 0, 0.329 ns against 0.32 ns at SS. The ECO had repaired it with 10% of margin on the
extraction before its own routing. Its other 27 checks passed, among them the outline goal at
1.611:1 and the static drop at 1.33% (was 1.58%). The trim had also moved port 1's event input
registers, whose inputs come from the ports with a hold budget of 0 ps, and their hold at FF came
out at +0.7 ps.

Top21b and top21c kept every edge register (a flop timed from the event, decision-ready or credit
ports) out of the trim. That left port 2's write pointer, which the decision-ready port feeds,
early against the port budget's reference, and it missed setup by 4.4 and 1.2 ps. The event input
paths showed how much the ECO's full routing moves hold: repaired to 8 ps, they came out at
-0.6 ps in top21c, and at +4.1 ps when repaired to 12 ps in top21b. Top21d kept out only the edge
registers whose path from the port holds by less than 15 ps (ten of port 1's event inputs) and
repaired hold to 12 ps, and still missed setup at the write pointer by 3.8 ps.

Top21d's sign-off, started on a copy of its database, found the cause of the scatter: a wire
repeater in the tag channel (``wire2905``) had become an ``HB1xp67`` that drove 84 um around the
tag engine to port 2's decision register, 0.70 ns of slew and 35 fF against 23 fF. The ECO
script never set the flow's don't-use cells, which every stage script of the flow sets, so its
repair could pick the kit's weak hold buffers; release 1.0's top carries 27 ``HB4xp67`` from the
same stage. Top21 sets them, and repairs setup to 25 ps, since the write pointer's path lost
14 ps between the repair and the extraction after routing in top21d.


Flat timing and skew (run top21 with ps11 and te14)
----------------------------------------------------

``make own-checks`` read the three sign-off runs' netlists and extractions, every loaded net of
every level annotated:

=============================  ===================  ===================
figure                         release 1.0          top21, ps11, te14
=============================  ===================  ===================
skew at SS (flat, midway)      92.3                 80.9
skew at FF                     60.0                 60.9
insertion at SS (late)         473.1                467.4
insertion at FF                300.7                294.3
tap spread at SS, FF           11.1, 12.0           11.5, 12.6
earliest flop at SS            344.8, a station     351.7, an edge register
latest flop at SS              437.1, port 0 FIFO   432.6, port 3 FIFO
func setup at SS               +24.8                -4.4
func hold at FF                +1.0                 +4.8
=============================  ===================  ===================

Skew across the subsystem is 80.9 ps at SS and 60.9 ps at FF, within the aim of 85 ps, with hold at
FF 3.8 ps better than in release 1.0. The earliest flop is now one of the ten event input
registers of port 1 that the trim keeps, and the latest is port 3's decision FIFO. Setup is not
held: the one path that misses at the top alone misses flat by 4.4 ps, so the aim is met at the
cost of setup on that path, and the top is not signed off.

Two attempts at the skew went before this one. The first balanced the early leaves inside the tree
stage, on the placement estimate with each root's error from one global route, like the roots' own
balance (run top21t: commit ``64b8cdf`` with that step added to ``clock_balance.tcl`` and not kept,
on release 1.0's placement at three threads). It found no leaf more than 30 ps early and inserted
nothing, because both estimates place the middle-channel stations 20 to 30 ps later than extraction
does. The second is top19's wider search for the FIFO gates' nets, traced above. The trim on the
extraction is the third, and the only one that moved the figure.


Sign-off of run top21, and what is open
---------------------------------------

The top's whole sign-off on top21 passed 28 checks, among them the data and clock slews, DRC, LVS,
the static drop (1.33%), the levels and the goals with the outline at 1.611:1, and failed two:
the setup miss above (-3.3 ps, one endpoint of 5,437) and its record, whose figures moved with the
outline. Both are listed in ``signoff/pending``, which makes the verdict SIGNOFF OPEN, and flat
timing lists the same path at -4.4 ps. The project's other checks all pass on these databases:
scan shift on all twelve chains (1,604 to 1,605 flops), the clock targets, cell mix (hold buffers
1.24%, 5.15% and 4.68%), floorplan targets and latency.

Open, for the next pass:

- The write pointer's path. The placer put port 2's write pointer in the tag channel
  (x = 92.1, y = 143.1), beside the decision station that writes the FIFO, while
  ``decision2_ready`` enters at x = 0, y = 142.1 and its logic stands in the west strip
  (x = 3 to 12). The path therefore runs 80 um east around the tag engine after ``place1163``,
  and its far end costs 144 ps at a NAND3. Its capture flop also stays early (335.7 ps with the
  early derate). Neither the trim nor the ECO's repair changed that wire, since the repair saw the
  path with room on the extraction before its own routing. The candidates are keeping the
  decision FIFO's pointers in the west strip at placement, a fix on the final routed database that
  routes only the touched nets, or the write pointer's flops in the trim.
- The clock-buffer insertion of the trim repeats the one of the sixth branch's far-flop buffers
  (``duplicates`` reports it). A shared procedure waits for the next change to those scripts, since
  each edit reruns the stage.

CI now runs its steps in three groups side by side. ``.ci/run`` on a clean clone of commit
85649b3 with an empty ``HOME`` passed its 14 steps in 709 s (11.8 minutes, against 32 minutes
before); the Partition flow note (Continuous integration) gives each step's time.

``make handoff`` on runs ps11, te14 and top21 built the package (package check 13 of 13). The
tap-arrival report, timed in place, gives 467.4 and 80.9 ps at SS and 294.3 and 60.9 ps at FF, equal
to flat timing. The first build, with one SDC per mode, failed the SDC check on eight items of the
top: at_mean_arrival picks another register at SS and at FF, and the best single register left the
top's worst slacks 1.2 to 1.5 ps off the own SDC's (on release 1.0 it had come within 0.081 ps).
The package now holds one SDC per mode and corner, each with its corner's pick, and the check
passes all 36 items with every slack equal to the own SDC's; its bad input still fails all six of
its items.


Decision registers at the ready pins (runs top22a, top22 and top22b)
--------------------------------------------------------------------

The write pointer's miss was taken at its cause, the placement. The station script already fixed
each port's pin register (``decision_valid``, ``decision_data``) in a box at its pins, because the
ready input arrives 450 ps into the cycle. It now fixes there every register of the decision
output that ``decision<p>_ready`` moves through push, pop or the output select: the pin register,
``decision_free``, ``decision_sent``, the FIFO's read and write pointers and count, and the
response flags, 31 flops a port (commit ``09ce4ca``). The FIFO's 120 entry flops stay with the
placer. The same commit made the tree stage's and the ECO's clock buffers share one procedure
(``clock_buffer.tcl``), the repeat that ``duplicates`` had reported; the three places insert the
same buffers as before.

- top22a (commit ``09ce4ca``) stopped in detailed placement with ``DPL-0033``: repair had upsized
  each port's ``read_pointer[1]`` to SDFHx4 in place, over its fixed neighbour. The release script
  that frees the stations before legalization now frees these registers too (``9ad95d7``).
- top22 (``9ad95d7``) met setup by +20.8 ps and hold at FF by +3.8 ps at global routing with no
  overflow (top21: +14.6 and +2.4). Its worst path is now port 1's read: the read pointer at the
  pins selects the FIFO's head in the tag channel, and the head comes back to the pin register,
  a path of a whole cycle. After the ECO the top's final report read +42.7 ps and +1.6 ps, with
  31 delay buffers in the trim. Its sign-off passed 28 checks, setup +42.2 ps and hold +1.6 ps
  among them, and failed one: clock slew at TT, 64.2 ps against 60 at port 3's credit-ready
  station and credit input register (2 of 2,494 pins). Flat timing on top22 with ps11 and te14
  passed all 172 items (``func`` setup +11.3 ps inside the port schedulers, hold at FF +1.6 ps in
  both modes) and the clock targets all 8: skew 73.7 ps at SS and 52.4 ps at FF, insertion 466.0
  and 295.2 ps, tap spread 11.6 and 13.0 ps.
- The slew's cause: the tree builder's own repair of long clock nets had put a buffer
  (``wire1734``, BUFx10) in the middle channel at x = 238, which drove those two flops in the east
  strip 107 um away. The far-flop pass of the tree stage skipped nets driven by such buffers, and
  took the buffer itself for a far flop of its leaf net, giving it a leaf buffer beside it. The
  pass now takes those buffers as leaf drivers and only register clock pins as flops
  (``e4479f5``); it then put ``clock_leaf_9`` at 309.5, 138.6 for the two flops.
- top22b (``e4479f5``) met +26.9 ps and +3.0 ps at global routing, and its final report read
  +28.3 ps setup at SS, +5.7 ps hold at FF, no overflow, no router violation, 13,687 cells and hold
  buffers at 5.41% of cell area, 24 delay buffers in the trim. Its figures were recorded by a
  sign-off run of the checks that give them (``--only slack,size,design,routing,power,bench
  --record``: setup +26.6 ps, hold +5.0 ps), and the release run started from the commit that
  holds them (``9600a07``).
