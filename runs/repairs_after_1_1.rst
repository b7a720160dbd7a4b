Repairs after release 1.1 (runs te16, ps13, ps13b, top24 to top25c, ps14, ps15)
================================================================================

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


Not run
-------

- The top's layout on ps15's abstracts past global routing, its sign-off, flat timing and the
  clock check; and ``make signoff`` from a clean clone.
- A repair of ps15's nine slew pins (a slew margin in the partitions' repair, or a buffer on the
  flop's net by a routed ECO).
- A directed test of design review case W9 (passed inserts filling the queue while the leaf stage
  waits); the random and backpressure runs passed.
