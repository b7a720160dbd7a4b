Repairs after release 1.1 (runs te16, ps13, ps13b, top24 to top25c, ps14 to ps16, te17, top27, top27b)
======================================================================================================

Release 1.1 was laid out and signed off, and five defects were then found in it: a run of one-entry
buckets lost up to a third of its decisions when a few flows were filed far ahead, a reset of one
or two cycles stopped simulation at the lane's shift check and let the edge ready registers rise
before the levels were reset, a weight write shortly before a shift write's decision either refused
the write or met its apply in the lane, skew was measured over flops only, and the ``scan_enable``
tree was timed in no mode. The repairs touch the RTL of every level, the partitions' clock step,
the shift SDCs and the clock checks, so each level is laid out again. This record covers the
partitions' runs, the routed ECO of the port scheduler (ps13b) and the top's runs.


Search rewind
-------------

The root stage hands on the first nonempty group and moves its frontier past every empty group.
With C's group the only one filled, it handed on C's own group one lap later and its frontier
jumped to C + 2,048. An insert into a skipped group then lay outside every item and behind the
root frontier, so the dequeue queued it, and it sat in the four-entry lookahead queue until C
reached it. Such an insert now moves the root frontier back to its bucket and drops the items
beyond it. Measured on the port scheduler alone with a driver outside the repository, and then by
the testbench's new runs:

==============================================================  ===========  ===========
case (port 0, SHIFT 0, HORIZON 2,047)                           release 1.1  repaired
==============================================================  ===========  ===========
120 one-entry buckets, a far flow (length 300) every 8 cycles    184 cycles   120 cycles
same, a far flow every 4 cycles, 257 to 1,500 buckets ahead      193 cycles   120 cycles
backlogged port, 256 flows re-sent 32 to 94 buckets ahead,       997 to 999   1,000
lowest 1,000-cycle window over six seeds
credit to decision, idle port                                    7 cycles     7 cycles
event to decision, into C / another bucket (every offset)        15 / 22      15 / 22
==============================================================  ===========  ===========

One case costs more than before: a single insert into passed-over space with four or five
nonempty buckets between C and it costs up to two cycles while the walk refills (none before).
Over 600 random sparse runs the idle cycles fell from 757 to 117. At placement, in a trial
outside the build, the search's endpoints kept or gained slack (``leaf_bits`` +87.0 to +102.0 ps).


Clock step of the partitions
----------------------------

Each register file has its own clock buffer beside a leaf buffer. Release 1.1 moved the buffers up
the tree while the macros' mean arrival lay more than 10 ps after the registers' mean, with no
bound on the early side, and the ungated branch's trim that follows moved them earlier again: the
tap-arrival report of release 1.1 put the register files' read clocks at 318.0 to 372.0 ps at SS
against the flops' 356.2 to 437.5 ps (119.5 ps over both). Each buffer now takes the net that brings
its macro nearest the registers' mean, and after the trim gets delay cells while they bring it
nearer (always while it lies ahead of the earliest register).

The first version kept a buffer from moving ahead of the earliest register. In the port scheduler
that left every macro on its first net, 195.5 to 214.1 ps against a register mean of 172.1 ps,
since one tree level there is about 50 ps, and the run was stopped at the tree. The second lets the
buffer move and the delay cells bring it back: 163.1 to 174.8 ps. The tag engine's choices were the
same in both versions, and its global routing did not run again, since the make key of its input,
the tree's database, was unchanged.

=============================  ======================  ======================
after the tree, at SS (ps)     tag engine              port scheduler
=============================  ======================  ======================
registers, first / mean        197.9 / 211.1           163.9 / 172.1
register files                 203.9 to 216.3          163.1 to 174.8
delay cells                    16                      6
=============================  ======================  ======================

An earlier trial of the tag engine measured the ungated branch on parasitics that did not yet hold
the macro buffers' nets (8.1 ps of lead instead of 45.8 ps) and ended with its flops at 204.4 to
258.6 ps. The step now estimates parasitics before every measurement.


Results
-------

Both partitions were rebuilt from synthesis with the RTL of commit ``97bac24`` and the clock step
of commit ``cbc515d``, the tag engine with eight threads on cores 4 to 11 and the port scheduler with four
on cores 0 to 3, partly beside a CI trial on the same cores. The tag engine's sign-off passed; the
port scheduler's final report and sign-off miss setup by 1.3 ps on one endpoint.

=============================  ======================  ======================  ===============
figure                         te14 (release 1.1)      te16                    ps13
=============================  ======================  ======================  ===============
setup at global routing, SS    +24.8                   +18.4                   n/a
setup, sign-off, SS            +35.9                   +29.9                   -1.3
hold, sign-off, FF             +10.6                   +10.7                   +12.3
flops at SS, final, ps         188.6 to 229.6          175.7 to 219.6          189.0 to 216.9
register files at SS, ps       not reported            168.0 to 200.6          196.3 to 214.6
hold buffers, area             5.15%                   5.33%                   1.26%
cells                          41,581                  42,068                  28,640
sign-off                       PASS, 29                PASS, 29                FAIL, slack
                                                                               only (27 pass)
=============================  ======================  ======================  ===============

The port scheduler's miss is the leaf-word load of the search (``u_search.buffer_position[0][4]``
to ``u_search.leaf_bits[9]``), the path that set ps11 and ps12 at +11.3 ps. The rewind adds no
logic to it, and a trial placement outside the build gave it more slack than before (+102.0
against +87.0 ps), so the loss comes from this run's placement and routing. It is listed in
``signoff/pending``; no ECO has been run on the routed database yet. The port scheduler's sign-off
ran with ``--record``, so its figures in ``runs/signoff.csv`` are those of ps13.

The tag engine's register files still reach 7.7 ps ahead of its earliest flop after routing
(168.0 against 175.7 ps), where the tree step had them inside the flops' range. Its shift mode,
now timing ``scan_enable``, has 7,214 ps of setup at SS; 28,880 endpoints are timed against 23,544
in te14. Its first sign-off run failed the gate-level runs and the record (see below); the record
was renewed from the bench and timing checks (``--only bench,timing --record``) and the second run
passed all 29 checks.


Routed ECO of the port scheduler (ps13b)
----------------------------------------

ps13's miss was one endpoint at -1.3 ps, with the next at +15.5 ps, on a path of RVT gates behind
three buffers that fan the search's ``buffer_position[0]`` out to the leaf word. The partitions'
flow gained an ECO stage between detailed routing and the final stage (Partition flow note,
Routed ECO): on the extraction of the router's database, the RVT cells of every path at SS under
10 ps move to their LVT twins, which have the same footprint and pins, so no wire moves. On ps13 it
chose the twelve RVT cells of that one path (four buffers and an inverter, seven gates); the
extraction then read +21.5 ps at SS, and hold at FF stayed at +12.3 ps. On te16 it chose nothing
and copied the database.

Its first version wrote the database of its timing session. Extraction had taken the wires'
patches off that database, and the sign-off of the result failed the routing check (7,799 M2
minimum-area and 2,769 M3 corner-spacing markers, among others) and the layout-against-database
check (four M2 shapes missing from the GDS). The swap now runs in a second session on the router's
database as read; that result passed every check:

=============================  ======================  ======================
figure                         ps13                    ps13b
=============================  ======================  ======================
setup, sign-off, SS            -1.3                    +21.5
hold, sign-off, FF             +12.3                   +12.3
shift setup, SS                n/a                     +7,185.9
cells, cell area               28,640, 3,494.8 um²     28,640, 3,494.8 um²
static drop                    0.39%                   0.39%
power (sign-off's workload)    13.12 mW                13.12 mW
sign-off                       FAIL, slack only        PASS, 28 checks, and
                               (27 pass)               the record written
=============================  ======================  ======================

The record check failed once on ps13b, since setup had moved by 22.8 ps against the 22.4 ps that
2% of the period allows, so the sign-off ran again with ``--record`` and passed. The abstracts
written from ps13b's final database equal, byte for byte, those that the top's run top24 had read
from the first version's (LEF, the three Liberty views, clock latencies and scan lengths).


The top (top24, top25, top25b)
------------------------------

The top was laid out on the repairs with the abstracts of te16 and ps13b, from synthesis, with
eight threads on cores 4 to 11 (run top24, commit ``9481dff``). Global routing read +9.0 ps of
setup at SS and +6.4 ps of hold at FF; after the ECO the final report read -35.4 ps at SS. Five
of port 2's ``decision_data`` bits missed, on the path from ``decision2_ready``: the placer had
put port 2's output select beside the FIFO's entries in the tag channel, so the ready input went
round the tag engine to it (about 180 um) and the selected data came back the same way. The ECO's
repair on the extraction moved it only from -43.6 to -35.4 ps.

The gates between each ``decision<p>_ready`` pin and its decision registers now stand in the
registers' box at the pins (Floorplan note, Decision output registers; 104 to 109 gates a port).
Run top25 (commit ``9c51587``) placed again from the tap cells, and its global routing read +27.7
ps at SS, the ready paths 55 ps or more. The worst path became the read of port 1's FIFO, whose
head comes back from the station near the partition in a whole cycle (-7.4 ps on the extraction
of the router's database, +32.9 ps after the ECO).

Global routing also read one flop at 535 ps at SS, 156 ps after the partitions' mean: the reset
register that drives every partition's ``rst_n`` stood in the rows south of port scheduler 0, with
its own leaf buffer fed from the middle channel round the partition. The ECO gained a rule that
moves such a flop beside the driver that feeds its clock (Clock note, Trim on the extraction). On
the extraction of the routed database the register came at 442.3 ps, 62 ps after the mean, and
the rule moved nothing.

top25's final report read -72.8 ps at SS on ``core_rst_n`` to the four credit inputs'
``credit_ready`` registers, the input that the short-reset repair added to their logic. The path
had read +27.1 ps before the ECO. The ECO's slew repair had put a ``BUFx2`` on the net from the
reset's OR gate, which it took to have no wire since the net was new and only the extraction had
been read; the buffer was left driving 44 fF at a slew of 0.43 ns. top25's sign-off (run for its
other checks while the ECO was mended) failed slack on those four endpoints and electrical on the
slew of that net (0.426 ns against 0.32 ns at SS) and of one other pin (0.325 ns); its other
checks that had ended passed. The ECO now estimates every net from the placement before it reads
the extraction, so that the nets it makes have a wire. In a trial on the same database the buffer
became a ``BUFx16f`` and the path read +72.2 ps. Run top25b is top25 with that ECO (commit
``bdb3ee1``).


Gate-level runs
---------------

The first sign-off run of te16 failed all 24 gate-level runs that start from all ones: the checks'
reset history register started full, so the port scheduler's credit check ran before the reset
reached it (``port_scheduler.sv:231``). The history now starts at zero. The synthesized netlists
were byte-identical before and after (compared for the tag engine), so no stage after synthesis
ran again, and the gate-level check then passed 24 of 24.


top25b's final report (stage report, extraction, sign-off SDC) reads -9.6 ps of setup at SS, on
the same four paths from ``core_rst_n`` to the credit inputs' ``credit_ready`` registers (-9.6,
-6.8, -3.6 and -2.1 ps, -22.0 ps in all); the next path is +29.7 ps. Hold at FF is +5.5 ps, there
is no overflow and the router left no violation.

=============================  ==============  ==============  ==============
figure, final report           top24           top25           top25b
=============================  ==============  ==============  ==============
setup at SS, ps                -35.4           -72.8           -9.6
hold at FF, ps                 +8.7            +7.3            +5.5
top's flops at SS, ps          351.2 to 435.8  346.3 to 423.2  346.2 to 424.4
partitions' clock pins, SS     166.2 to 173.9  167.4 to 179.3  167.4 to 179.6
cells                          13,708          13,610          13,601
hold buffers, area             4.97%           4.96%           4.92%
=============================  ==============  ==============  ==============

The top's ECO repairs on the flow SDC, which leaves ``scan_enable`` free and times it in
``func``; its setup repair spent its last moves on the partitions' ``scan_enable`` pins (-13.8 ps
there in top25b), which the sign-off SDC holds at 0, and did not reach the reset paths.


top25c: the threshold swap on the routed top
--------------------------------------------

The top's ECO repaired on the flow SDC, where ``scan_enable`` is data at the functional period, and
its setup repair stopped on port scheduler 3's ``scan_enable`` pin at -13.8 ps. A trial of the ECO's
repair on top25b's routed database with ``scan_enable`` held at 0 found five endpoints under its
25 ps margin instead of ten and ended at +29.9 ps, with ``core_rst_n``'s path to the credit inputs
at +72.2 ps on the estimate. The same path read -9.6 ps once routed. Its net from the buffer
after the reset's OR gate (``wire3208``, at the west edge) to the next buffer east of the tag
engine was routed round the tag engine in 252 um of M3, M4 and M5 (about 120 um between its pins),
44 fF against the estimate's 22 fF, and the buffer after it took 159 ps.

The top's ECO now holds ``scan_enable`` at 0 for its setup repair, and the partitions' threshold
swap runs on the routed and filled top. A first trial of the swap on top25b took setup to +29.7 ps
and hold at FF from +5.5 to +3.3 ps, since the two hold buffers on ``core_rst_n`` lie on that path,
and the stage stopped; a swap that takes hold under its floor is now undone. top25c is top25b with
that swap (commit ``8a30f78``): nine cells moved to LVT.

==========================  ==============  ==============
figure                      top25b          top25c
==========================  ==============  ==============
setup at SS, final report   -9.6 ps         +29.7 ps
hold at FF, final report    +5.5 ps         +5.5 ps
sign-off slack, SS          n/a             +29.7 ps
sign-off hold               n/a             +5.5 ps
==========================  ==============  ==============

Sign-off of top25c ran from a separate checkout of commit ``605756c`` with copies of the three
levels' results, so that the new port scheduler layout could run in the build folder beside it
(``signoff run signoff/packet_scheduler.toml -D results=... --record``). 28 checks passed,
drc among them (4,096 s), and one failed: levels, since that checkout held no sign-off of the
partitions. With ps13b's and te16's sign-off folders linked in, ``--only levels`` passed 2 of 2.
No single run of top25c gave SIGNOFF PASS.

The same run showed the top's power at 7.7 mW against 91.3 mW in release 1.1's record: the
sign-off command now counts the partitions' power only from Liberty and ``power.macro_mw``, and the
abstracts carry none. The top's configuration now gives each partition instance its own sign-off's
figure, and ``--only power,ir`` on top25c then read 91.4 mW and a static drop of 1.33%.

The project's own checks on top25c's sign-off outputs (``make check-clock check-flat-timing``)
passed 8 of 8 and 172 of 172:

=========================================  =============  =============
figure                                     SS             FF
=========================================  =============  =============
skew, 19,263 flops and 56 register-file     78.2 ps        48.3 ps
clock pins
insertion, latest                          464.8 ps       293.3 ps
tap arrival spread                         12.9 ps        14.4 ps
register-file clock pins, midway           355.4 to       234.9 to
                                           392.3 ps       269.9 ps
flat setup (func)                          +21.5 ps       +256.9 ps
flat hold (func)                           +20.8 ps       +5.1 ps
=========================================  =============  =============

The mutant draw left two survivors: ``set_valid`` stuck at 1 in port scheduler 1's search
(release 1.1's survivor), and ``earlier`` stuck at 1 in ``pop_below_insert`` of port scheduler 0's
dequeue. The bench's new ``late_insert_order`` kills that mutant where it reaches every queue slot;
stuck at 1 for the fourth slot alone, the insert overflows, the walk restarts at it and the order
at the ports comes out the same, and no bench run caught it.


ps14 and ps15: the rule for passed inserts
------------------------------------------

The port scheduler's RTL changed after top25c: a passed insert joins the lookahead queue when the
walk hands on one bucket at most before it, and rewinds the walk otherwise (Design plan, Port
scheduler; Design review, cases W8 to W13). On the RTL before it, the bench's new
``behind_search_insert`` took 63 cycles for its 61 decisions on every port, and four of the 576
cases of ``behind_search_sweep`` lost two cycles; on the new RTL both pass, with the search, laps,
insert race, random, backpressure, reset and configuration runs (Verilator, unoptimised builds).

ps14 started on the first version of the rule and was stopped in detailed routing, after global
routing had read +25.7 ps at SS with no overflow, for a term that looked missing: the rule counts
the leaf item's candidates also while the leaf stage holds no item, whose bits are stale. ps15 is
the RTL with the count taken only with a leaf item (commit ``1bb3abd``). A second reading showed
the term to be redundant. With no leaf item, the leaf frontier is the start of the next item, so a
passed insert lies beyond that item and rewinds the walk whatever the stale bits say, and the item
loaded in that cycle starts before it. The term costs one gate and the 55 minutes of ps14's
restart; the logic is unchanged. A sweep of 22,720 single inserts (60 one-entry buckets, spacings
1 to 16, lengths of 1 to 12 spacings plus 40, offered 0 to 9 cycles after the first credit)
measured the rule: before it, 46 of the 7,103 inserts behind the search lost two cycles and 40
lost one; with it, 40 lose one and none two, and no other insert loses a cycle.

ps15 routed and signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~

ps15 ran from synthesis to GDS on eight cores in about 1 hour 18 minutes, beside the top's
sign-off and a CI run, with no overflow and no router violation. The routed ECO found no path under its target and copied the database
unchanged. Sign-off (``signoff run signoff/port_scheduler.toml -j 8 --record``) passed 27 checks
and failed one, electrical:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 127 s
           fail slew/func/SS: 9 pins over; worst _48268_/A 0.332 ns (at most 0.32), place3474/A 0.3318 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over; worst _48268_/A 0.332 ns (at most 0.32), place3474/A 0.3318 ns (at most 0.32)
   SIGNOFF FAIL port_scheduler (not signed off): 27 passed; failed: electrical

The two worst pins are loads of ``u_insert.stage_flow[5]``'s QN, an LVT flop with four loads, so
the threshold swap has nothing to move there. The partitions' flow sets no slew margin for its
repair, and the extraction of the routed block reads up to 3.7% over the limit on pins that the
repair left just under it. Both rows stand in ``signoff/pending``. ps13 had passed electrical.

=============================  ==============  ==============
figure, sign-off               ps13b           ps15
=============================  ==============  ==============
setup at SS                    +21.5 ps        +42.7 ps
hold at FF                     +12.3 ps        +6.7 ps
slew, pins over 0.32 ns        0               9 (0.332 ns)
cells                          28,640          28,624
hold buffers, area             1.24%           1.28%
power, TT                      13.12 mW        13.16 mW
flops, SS                      189.0 to        188.2 to
                               216.9 ps        218.9 ps
register files, SS             196.3 to        198.9 to
                               214.6 ps        212.7 ps
=============================  ==============  ==============

The mutant draw passed its bar and left three survivors: the register files' clock inverted at
one clock gate's pin, the next-pointer macro's read enable stuck at 1 (a read that no one uses), and
one bit of the leaf word's clear mask stuck at 1 in ``leaf_load_bits``.

top26, the top on ps15's abstracts, ran to global routing only. Its stage report (global
router's estimate, sign-off SDC) reads setup +15.6 ps at SS on ``core_rst_n`` to port 2's
``credit_ready`` register, hold +7.8 ps at FF, no overflow and 13,381 cells; the top's flops
arrive at 368.2 to 466.9 ps at SS there, before the ECO's trim on the extraction.


Every level rebuilt, and the slew margin (ps16, te17, top27, top27b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folders of ps15 and top26 were not kept, so every level was built again from synthesis
with ``make signoff`` on commit ``77757d4``, from an empty build folder, the port scheduler on
seven threads (cores 0 to 6) and the tag engine on eight (cores 7 to 14)::

   make signoff NUM_CORES.port_scheduler=7 CPUS.port_scheduler=0-6 CPUS.tag_engine=7-14 SIGNOFF_ARGS=--record

The port scheduler's flow now repairs slew after placement and after global routing with a
margin of 20% (``SLEW_MARGIN``), so that the extraction of the routed block cannot read a pin over
the limit that the estimate left just under it. The repair after placement buffered six nets
(13 buffers, two cells resized) and the one after global routing two more (3 buffers). ps16 ran
from synthesis to GDS in 38 minutes, te17 in 52 and the top (top27) in 49 after them.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 64 s
   SIGNOFF PASS port_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tag_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==============  ==============  ==============
figure, sign-off               ps15            ps16            te17
=============================  ==============  ==============  ==============
setup at SS                    +42.7 ps        +32.9 ps        +29.9 ps
hold at FF                     +6.7 ps         +8.1 ps         +10.7 ps
worst slew at SS               0.332 ns        0.291 ns        0.319 ns
cells                          28,624          28,657          42,068
hold buffers, area             1.28%           1.32%           5.33%
power, TT                      13.16 mW        13.14 mW        31.39 mW
flops, SS                      188.2 to        189.8 to        175.7 to
                               218.9 ps        221.7 ps        219.6 ps
register files, SS             198.9 to        199.9 to        168.0 to
                               212.7 ps        214.0 ps        200.6 ps
=============================  ==============  ==============  ==============

te17 equals te16 in cells, slack, hold buffers and clock arrivals, as its inputs are te16's. The
routed ECO swapped nothing in either partition or in the top.

The partitions' own sign-off configurations still listed the bench runs as they stood before
commit ``1bb3abd``, so their gate-level and mutant runs had left out ``behind_search_sweep``,
``behind_search_insert`` and ``late_insert_order``. They now run the top's list. The port
scheduler's mutant draw left one survivor in control logic that a test could reach: in the leaf
stage's count of candidates, one pair counted as a second candidate whenever the next pair held
one. Every run of one-entry buckets in the bench stood at position 8 of its leaf word, where the
fault does not act. The new run ``leaf_positions`` puts full middle words of one-entry buckets at
each of the 16 positions in turn. Each of the mutant's four forms, built by hand, fails it (112
decisions in 218 cycles at position 2, 6, 10 or 14), and the RTL passes. Both partitions were
signed off again with the new bench on the same databases, with ``--record``:

.. code-block:: text

   SIGNOFF PASS port_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tag_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port scheduler's draw then caught 20 of 20 in control logic (one proved equivalent) and 27 of
30 in all (two proved equivalent). The survivors are in the Verification note.

top27 passed its sign-off (29 checks) with setup +25.0 ps at SS and hold +3.4 ps at FF, and the
own checks passed except flat timing, which read -1.6 ps of hold at FF in ``shift`` on one path:

.. code-block:: text

   Startpoint: scan_enable (input port clocked by core_clk)
   Endpoint: g_port[0].u_config_decode.u_credit_counter.count[14]$_SDFF_PN0_
                         221.1  221.1   clock network delay (propagated)
      12   24.1   27.9   41.5  275.7 v place1765/Y (BUFx5_ASAP7_75t_R)
       1    2.5   10.8   25.0  300.7 v hold3243/Y (BUFx2_ASAP7_75t_R)
                         289.3  289.3   clock network delay (propagated)
                                 -1.6   slack (VIOLATED)

The ports count from the flop nearest the mean arrival. Flat timing takes the mean over every flop
of the subsystem, whose nearest flop arrives at 221.1 ps at FF, and the top's sign-off the mean
over its own flops, 225.9 ps, where the path holds by 3.4 ps. Port 0's credit counter sits behind
its clock gate at 289 ps, the latest flop at FF. The top's ECO had repaired this path to 12 ps of
hold on its view, in which the new buffer's nets carry placement estimates, and routing then left
3.4 ps.

top27b ran the top's ECO again with its port budgets read again on the trimmed tree and the
extraction (they had counted from the flop nearest the mean after the tree) and the inputs' hold
repaired 10 ps deeper. It added 127 hold buffers (453 in the ECO against 326) and took setup at
SS to +13.9 ps, but left this path as it was: the repair's view still read it above its margin
with the one ``BUFx2``, and flat timing read -3.3 ps.

top27c repaired the inputs' hold 30 ps deeper instead, from the estimate's error measured on this
path: in the ECO's view it began at -41.9 ps and was repaired to its margin, with 281 hold buffers
in the ECO. The threshold swap then moved 24 cells of two paths under 10 ps to LVT (setup +0.6 to
+10.8 ps at SS on the final extraction). Sign-off passed, and so did every own check. The top's
setup fell to +9.4 ps at SS, on ``decision3_ready`` to port 3's decision FIFO count, whose path
from the pin now runs through four ``BUFx2`` hold buffers: the deeper hold repair costs the input
paths' setup.

.. code-block:: text

   SIGNOFF PASS packet_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS shift FF worst hold slack: 3.9 ps
   flat timing: 172 passed, 0 failed
   PASS SS skew across the subsystem at most 100 ps: 81.7 ps over 19263 flops and 56 register-file clock pins
   clock targets: 8 passed, 0 failed

=================================  ==============  ==============  ==============
figure                             top27           top27b          top27c
=================================  ==============  ==============  ==============
setup at SS, sign-off              +25.0 ps        +13.9 ps        +9.4 ps
hold, sign-off (shift, FF)         +3.4 ps         +1.9 ps         +9.4 ps
flat setup at SS (func)            +25.0 ps        +25.4 ps        +20.4 ps
flat hold at FF, func / shift      +4.7 / -1.6 ps  +5.5 / -3.3 ps  +3.9 / +3.9 ps
skew at SS / FF, flat              80.6 / 48.1 ps  81.5 / 48.0 ps  81.7 / 47.8 ps
insertion at SS, flat              460.9 ps        461.7 ps        462.1 ps
tap spread at SS / FF, flat        8.1 / 8.5 ps    8.0 / 8.5 ps    8.1 / 8.5 ps
cells                              13,724          13,854          14,092
hold buffers, area                 5.46%           5.89%           6.69%
static drop                        1.34%           1.34%           1.34%
=================================  ==============  ==============  ==============

The scan chains (12 of 1,605 to 1,606 flops, each shifted through), cell mix, floorplan targets
and latency (7 cycles over 24 trials) passed on top27's build. top27b and top27c changed only the
top's routed cells, so the cell mix and the top's scan check were run again on top27c and passed
(hold buffers 6.69% of the top's cell area). The top's mutant draw left two survivors, both
listed before: ``set_valid`` stuck at 1 in port scheduler 1's leaf stage, and the fourth-slot
form of ``earlier`` stuck at 1 in ``pop_below_insert`` (control).

The tap-arrival report of top27c, written by the two sessions of ``make packet_scheduler-htree``
run by hand (the target would first have run the top's ECO again, whose script had changed in a
comment since), gives a tap spread of 7.1 ps at SS and 7.3 ps at FF and estimates the skew at
84.6 ps at SS from each partition's tap and its own latency range.

A ``make`` of the top's picture after a comment in the top's flow SDC had changed started the top
again from synthesis, since the SDC is an input of every stage. It was stopped in detailed
routing. Before that it had written the synthesis netlist again, from the same inputs, and the
floorplan, tree and global-route databases, which top27c's ECO does not read (it starts from the
router's database, kept apart). The final report of top27c then failed on the stopped router's
log, so it now takes the router's count from the top's ECO, which routes last.


Not run
-------

- ``make signoff`` from a clean clone of the final commit. The layouts were built by ``make
  signoff`` from an empty build folder on commit ``77757d4``, the top's ECO was run again on its
  changed script, and each level was signed off again on the bench and bench lists that followed.
- The hand-off package and ``signoff run --release`` were not made from these layouts.
- A directed test of design review case W9 (passed inserts filling the queue while the leaf stage
  waits); the random and backpressure runs passed.
