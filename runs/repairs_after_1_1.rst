Repairs after release 1.1 (runs te16, ps13)
============================================

Release 1.1 was laid out and signed off, and five defects were then found in it: a run of one-entry
buckets lost up to a third of its decisions when a few flows were filed far ahead, a reset of one
or two cycles stopped simulation at the lane's shift check and let the edge ready registers rise
before the levels were reset, a weight write shortly before a shift write's decision either refused
the write or met its apply in the lane, skew was measured over flops only, and the ``scan_enable``
tree was timed in no mode. The repairs touch the RTL of every level, the partitions' clock step,
the shift SDCs and the clock checks, so each level is laid out again. This record covers the
partitions' runs. The top has not been laid out on the repairs yet.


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


Gate-level runs
---------------

The first sign-off run of te16 failed all 24 gate-level runs that start from all ones: the checks'
reset history register started full, so the port scheduler's credit check ran before the reset
reached it (``port_scheduler.sv:231``). The history now starts at zero. The synthesized netlists
were byte-identical before and after (compared for the tag engine), so no stage after synthesis
ran again, and the gate-level check then passed 24 of 24.


Not run
-------

The top on the repairs: its layout, sign-off, flat timing and the clock check over every clocked
element. The skew over every clocked element of the repaired design is therefore not known yet.
