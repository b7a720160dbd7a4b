Project checks
==============

The sign-off command judges most targets of the subsystem at each level. Six short scripts of the
project cover the rest: a scan shift simulation through every chain, flat timing across both levels,
the clock targets, hold buffers and SLVT, the floorplan targets, and the credit-to-decision
latency. Each script prints one ``PASS`` or ``FAIL`` line per item and exits with 1 on any miss.
A missing file, a line it cannot parse and a crash are failures too, never a pass, and a check
that judged nothing fails.

=====================================  ==================================  ================================
target                                 make target                         script (``scripts/checks/``)
=====================================  ==================================  ================================
scan shift through every chain         ``check-scan``                      ``scan_shift.py``, ``scan_trace.py``
flat setup and hold, both levels       ``check-flat-timing``               ``flat_timing.py``, ``flat_timing.tcl``
insertion, skew, tap spread            ``check-clock``                     ``clock_targets.py``
hold-buffer area, SLVT share           ``check-cell-mix``                  ``cell_mix.py``
starting utilization, plain channels   ``check-floorplan-targets``         ``floorplan_targets.py``
credit to decision                     ``check-latency``                   ``latency.py``
=====================================  ==================================  ================================

``make own-checks`` runs all six with ``make -k``, so every check runs even after a miss, and
fails if any of them failed. ``make signoff`` runs them last, after sign-off of every level
(Partition flow, Sign-off and hand-off). ``make own-checks-cases`` runs each check on its bad inputs in
``tests/cases/`` and passes only when each one fails, and fails for the item that the case was
built for (``scripts/checks/cases.py``). Everything is built in ``build/checks/`` with at most
four threads.

Decisions per 1,000 cycles is a goal of the top's sign-off configuration and is judged there. The
latency check only prints the figure.


Inputs
------

Until the levels are routed, the checks read the most advanced database of the current run of
each level. In order of preference that is ``6_final.odb``, ``5_route.odb``, ``5_1_grt.odb``,
``4_cts.odb`` and ``3_place.odb`` in ``build/LEVEL/results/asap7/LEVEL/base/``. A database
older than the level's ``3_place.odb`` is left over from an earlier run and is skipped. Each check
names the database it read.

Flat timing reads what sign-off leaves after a whole run of each level:
``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/SS.spef`` and
``FF.spef``. ``make signoff`` runs sign-off with ``--out build/signoff/LEVEL``, so these are the
files of its own runs. ``flat_timing.py --run --case FILE`` reads other inputs from a JSON file
with the keys ``top``, ``netlists``, ``spefs`` (pairs of file and instance path, by corner or for
both), ``sdc`` (by mode) and ``partitions``.


Scan shift
----------

``scan_trace.py`` runs in OpenROAD on a level's database. It writes the netlist (physical cells
left out) and follows each chain from ``scan_in[i]`` through buffers and inverters to the ``SI``
pin of the next scan flop, and on from its ``QN``, until it reaches ``scan_out[i]``. It counts the
flops and the inversions. At the top, a chain may pass a partition instance from its
``scan_in[j]`` to its ``scan_out[j]``, and the partition's own trace supplies that part.

``scan_shift.py`` judges the trace and then simulates. The tag engine has four chains, the port
scheduler two and the top twelve.

- every chain runs from ``scan_in[i]`` to ``scan_out[i]`` with no fork, loop or open output
- the chains of a level hold each of its scan flops exactly once, and no flop is left outside scan
- at the top, chain i passes ``u_tag_engine`` at its chain i for i < 4 and chain 4 + 2p + j passes
  ``u_port_scheduler_p`` at its chain j, and the top's own flops after it belong to the same chain
- the chains at the level's pins are within 10% of each other in length (max - min against max),
  at the top with the partition chain that each one passes
- a random pattern of twice the longest chain plus 16 bits is shifted in at ``scan_in`` with
  ``scan_enable`` high, and every bit that leaves ``scan_out`` after the chain's length must equal
  the bit that went in, inverted when the chain holds an odd number of inversions

``SDFH`` has only ``QN``, so every flop inverts, and the expected polarity comes from the trace.
The simulation runs in Verilator with cell models that Yosys writes from the slow corner's Liberty
of all three thresholds. The kit's clock gate has no function in Liberty, so the script writes its
model (a latch open while the clock is low, on ``ENA`` or ``SE``). The register files take the
testbench's models. The partitions are simulated alone, and the top flat, with the partitions'
netlists linked under it. When a bit is wrong the check also reports whether the output fits any
other delay, which tells a miscounted chain from a broken one.

The simulation has no delays, so it proves the connections and the clock gates' test enable, not
shift timing, which sign-off times in the ``shift`` mode. The balance at the top counts each
chain from pin to pin, because that sets the length of a shift. Its lengths are the ones that the
simulation confirms as each chain's delay.

Bad inputs:

- ``tests/cases/scan/scan_gate_off.v``: chain 1 is clocked through a kit ICG whose enable and
  test enable are tied low. The trace is clean, and the simulation fails on chain 1 (8 of 20 bits
  wrong, fits no delay).
- ``tests/cases/scan/scan_uneven.v``: chains of four and six flops, with an inverter inside the
  short one. The simulation passes with the inverted polarity, and the balance fails at 33%.


Flat timing
-----------

``flat_timing.py --run`` starts one OpenSTA session for each mode and corner (``func`` and
``shift`` at SS and FF, four in parallel). Each session (``flat_timing.tcl``) reads the kit's
Liberty of all three thresholds at its corner and the register files' views, reads the netlists
of the three levels, links ``packet_scheduler``, and reads the top's SPEF and then each
partition's SPEF with ``-path`` for each of its instances (``u_tag_engine``,
``u_port_scheduler_0`` to ``_3``). It then sets ``clock_tree_built`` and reads the sign-off SDC of
the top for the mode. The port budgets thus count from the mean clock arrival over the registers
of all levels.

The order of the reads matters. OpenSTA keeps one parasitic network for a net that ends on a
partition pin, and a partition's read adds its port net (the wire from the pin to the cells
inside) to the network that the top's read made. A read of the top after the partitions replaces
that network, so the cells inside drop out of it and see no wire at all. The sessions used to read
the partitions first, which on the sign-off outputs of runs top16, ps9 and te11 left 392 top nets
with loads outside their parasitics and put the tag engine's clock buffers 19 ps early at SS.
The session therefore reads every top SPEF before any partition's, whatever the order of the
inputs.

``flat_timing.py`` then judges, for each mode and corner:

- worst setup slack and worst hold slack at least 0 ps
- parasitics on every level: for the top and for each partition instance, no loaded net without
  parasitics or with a load outside its parasitics, and no SPEF warning
- a clock arrival at every flop and at the read and write clock pins of every register file
- on each partition boundary, the worst hold slack at FF and the worst setup slack at SS of the
  paths through each group of pins at least 0 ps
- every final file present

====================  =====================================================================
partition             boundary pin groups
====================  =====================================================================
``tag_engine``        ``vtime_*``, ``insert_*``, ``event_*``, ``config_*``, ``scan_*``, ``rst_n``
``port_scheduler``    ``insert_*``, ``vtime_*``, ``decision_*``, ``credit_*``, ``status_*``,
                      ``scan_*``, ``rst_n``
====================  =====================================================================

A driver that drives nothing (a dummy load of a clock tree, a spare output of a register file)
needs no parasitics and is not counted. A SPEF read under the wrong path, or one that names a net
like an instance, leaves nets bare or joined to only some of their pins, and the session would
time them optimistically. Each SPEF read is preceded by a ``PARASITICS LEVEL`` line in
``sta.log``, which assigns the reader's warnings to the level being read, and
``annotation_levels.txt`` counts the nets and the loaded nets without parasitics of each level.
A flop that no clock reaches has no setup or hold check and drops out of every slack. A boundary
group with no constrained path through it is listed and not judged. A case file can name its own
groups under the key ``buses``, by cell.

The kit's clock gate (``ICGx*``) needs a workaround wherever an SDC holds its SE at 1. Its only
CLK to GCLK arc with a rising edge has no condition, and OpenSTA drops such an arc while the
condition of another arc between the same pins (ENA or SE high) is held at 1. With
``scan_enable`` held at 1 in shift, 15,216 of the 19,258 flops of runs top16, ps9 and te11 had no
clock. The shift SDCs leave ``scan_enable`` free, so the design's sessions find no such gate, and the case ``gated.json`` below keeps the workaround tested. After reading the SDC,
the session therefore sets the case of SE to 0 on every gate whose SE is held at 1 and disables
that gate's enable checks (CLK to ENA). The gate then passes the clock and checks nothing at ENA,
as a gate held open does, and the SDC is read unchanged. The clock check prints the number of
these gates. A gate whose ENA is held at 1 is not covered and would still fail the clock check.

The check writes ``summary.txt`` (every line it prints, ending with the table of the boundary
groups) and ``excerpts.txt`` (start, end and slack of the three worst setup and hold paths of each
session, then the worst path of each boundary group in full). Each session's folder keeps the full
reports, ``check_setup``, the annotation report, ``buses.txt`` with the boundary groups' worst
paths, and ``tap_drivers.txt`` with the arrival at the top's driver of each partition's clock
pin. The check prints that arrival next to the arrivals at the loads inside the partition.

On the sign-off outputs of runs top16, ps9 and te11, the four sessions give the figures below.
The 101 clock gates of the subsystem are held open in shift and none in func. Setup fails in func
at SS on the path from ``scan_in[10]`` to a scan input inside ``u_port_scheduler_3``, which is
also the worst path of that instance's group ``scan_*``. Every other judged figure passes,
including every boundary group of both modes, and no session has an unconstrained endpoint.

=====  ======  =================  ================  =====================
mode   corner  worst setup (ps)   worst hold (ps)   flops without a clock
=====  ======  =================  ================  =====================
func   SS      -67.7              14.9              0 of 19,258
func   FF      158.9              1.0               0 of 19,258
shift  SS      7,265.1            14.9              0 of 19,258
shift  FF      7,491.4            1.0               0 of 19,258
=====  ======  =================  ================  =====================

At SS, ``clock_arm_tag/Y`` is at 171.5 ps and the tag engine's first clock buffers at 190.3 and
190.6 ps, where the top's tap report has 171.6 ps at the buffer and 189.4 ps at the pin. The
remaining 1.2 ps is the tag engine's own wire from its pin to the buffers, which the tap report
does not include.

While any final file is missing, the check fails on each one, and the sessions run on the latest
database of each level instead, with parasitics estimated from the placement (OpenROAD's
``estimate_parasitics -placement``). Clocks are propagated only when every level has its tree.
Those figures are printed as estimates and are not judged.

Bad inputs, each run with ``flat_timing.py --run --case FILE`` and then ``flat_timing.py``, which
exited with 1:

- ``tests/cases/flat_timing/case.json``: the top ``case_top`` holds a launch flop and two copies
  of ``part``, one flop behind a clock buffer each. The far copy's clock pin hangs behind eight
  ``BUFx2`` in the top, so it captures the launch flop's data late. The SPEF of every net is
  written by ``make_spef.py``, and the groups ``d`` and ``q`` of ``part`` are named in the case
  file. Hold fails by 203.3 ps at SS and 106.1 ps at FF, and so does the hold through ``u_far``'s
  group ``d`` at FF. Setup passes.
- ``tests/cases/flat_timing/wrong_spef.json``: the same design with the top's SPEF read a second
  time under ``u_far`` in place of ``part.spef``. The parasitics fail on ``u_far`` (one loaded net
  bare, 49 SPEF names not in the netlist) and on ``case_top`` (two nets whose loads inside ``u_far``
  are outside their parasitics, because no read brought in ``u_far``'s side of them). The clock
  check fails the same two corners.
- ``tests/cases/flat_timing/missing_net.json``: the same design with the net from the last delay
  buffer to ``u_far``'s clock pin left out of the top's SPEF (``top_missing_net.spef``). The
  parasitics fail on ``case_top`` at both corners (one net with its driver outside the
  parasitics that ``part.spef`` brought in).
- ``tests/cases/flat_timing/gated.json``: the top ``case_gated`` holds a kit clock gate with SE
  on ``scan_enable``, which clocks a launch flop and a copy of ``part``, and a flop ``u_blocked``
  clocked through an AND gate with the inverse of ``scan_enable``. Every flop is clocked in
  ``func``. In ``shift`` the session holds the kit's gate open, and ``u_blocked`` alone has no
  clock, so the clock check fails at SS and FF (1 of 3 flops). A session at SS run by hand
  without the gates held open left all three flops without a clock.
- ``tests/cases/flat_timing/register_file_held.json``: the register-file design of the clock
  targets' bad input, with its SDC holding the fourth buffer of the write clock's chain at 0. Both
  flops are clocked and the register file's write clock is not, so the clock check fails at SS and
  FF (1 of 2 register-file clock pins).


Clock targets
-------------

``clock_targets.py`` reads the ``func`` sessions at SS and FF. Each session lists the rise arrival,
early and late, at the clock pin of every flop (``clock_arrivals.txt``, clock gates left out), at
the read and write clock pins of every register file (``register_file_arrivals.txt``), and at the
loads of each partition's clock port inside the partition, which stand for its tap. OpenSTA's
``all_registers`` returns a register file by its read clock only, so the session takes every pin
that the macro's Liberty marks as a clock instead.

=========================  ==================================================  ==========
target                     measured as                                         limit
=========================  ==================================================  ==========
insertion delay            latest late arrival at any flop or register-file    595 ps
                           clock pin
skew across the subsystem  spread of the arrivals at every flop and            100 ps
                           register-file clock pin over all levels
tap arrival spread         spread of the five partitions' tap arrivals         25 ps
=========================  ==================================================  ==========

Skew and tap spread take the middle of early and late arrival, so the 5% derate does not count
twice. The check also prints the range of the flops and that of the register-file clock pins on
lines of their own, which it does not judge. It fails when the sessions ran without a clock tree
in every level, and marks the figures as estimates when they ran on estimated parasitics. A
corner also fails when its session left a loaded net of any level bare or read a SPEF name that
the netlist lacks (as in flat timing), because a clock net without its wires carries the clock
early. The figures are still printed.

Bad inputs, each a flat timing case whose sessions ``clock_targets.py`` then judges:

- ``tests/cases/flat_timing/case.json``: the far partition's tap is 227.0 ps after the near one
  at SS and 109.7 ps at FF, and the skew is 258.0 ps and 124.4 ps. Insertion passes.
- ``tests/cases/flat_timing/register_file.json``: the top ``case_file_top`` holds a launch flop
  and one copy of ``file_part``. In it a flop and the read clock of a ``fakeregfile_64x64`` take
  the clock at the partition's pin, and the write clock hangs behind eight ``BUFx2``. The two
  flops lie 0.4 ps apart at both corners, and the skew over every clock pin is 304.4 ps at SS and
  142.3 ps at FF, set by the write clock. Insertion and tap spread pass.


Hold buffers and SLVT
---------------------

``cell_mix.py`` runs in OpenROAD on each level's database. It counts standard cells, leaving out
macros, partitions, tap, filler and decap cells. ``repair_timing -hold`` names every buffer it
inserts ``hold<N>``. On the port scheduler after global routing, all 520 new data buffers carried
that name, and the rest of the new cells were the clock tree's.

- Hold buffers under 8% of cell area at each level. A placed database cannot show it, because
  hold repair runs with the clock tree, so the check fails on a level that has no database from
  after the tree.
- SLVT (cells ending in ``_SL``) at most 25% of cells at each level.

Bad input: ``tests/cases/cell_mix/case.v``, twelve cells with three ``hold<N>`` buffers (13.3% of
the area) and four SLVT cells (33.3%). A fourth buffer named ``u_holder`` shows that only the
repair's names count. Both items fail.


Floorplan targets
-----------------

``floorplan_targets.py`` runs in OpenROAD.

- Starting utilization of each partition, from ``2_floorplan.odb``: standard-cell area (scan flops
  and tie cells included, tap cells not) over the core less the union of macros and hard placement
  blockages, which cover the macro channels. The limit is 53% within 1 point, since the outlines
  are snapped to sites and rows.
- Plain channels at the top, from the top's latest database: the gap between each pair of
  partition outlines that face each other with no partition between them, and from each
  partition to the core edge where no partition stands between. The limit is 12 um.

The gap from the tag engine to the west core edge is the edge-logic strip of the Design plan
(Floorplan, Outline and channels), not a plain channel, so it is printed and not judged. The
east strip is judged with the channels.

Bad input: ``tests/cases/floorplan/``, written by ``make_case.py``. A partition with 40 flops
beside a macro and a hard blockage (4.5%), and a top whose partitions leave channels of 15 and
14 um. Both fail.


Credit to decision
------------------

``latency.py`` builds the testbench and the RTL of ``design.json`` in Verilator, runs
``+test=workload`` at the period of ``design.json`` and reads the log. The run must end in
``BENCH PASS``, since a figure from a failing run is not trusted, and the single line
``FIGURE credit_to_decision_cycles N`` must give at most 12 cycles. ``--log`` judges a given log
instead.

Bad inputs: ``tests/cases/latency/slow_decision.log`` (14 cycles) fails the limit, and
``cut_short.log``, a run that stopped before its figures, fails both items.


Results
-------

The checks ran on the final databases of runs ps9, te12 and top18 (flat timing and the clock
targets on the three levels' sign-off outputs, ``make check-flat-timing check-clock`` with three
threads), and ``make check-scan check-cell-mix check-floorplan-targets check-latency``. The
excerpts of the flat reports are in ``runs/packet_scheduler_flat_timing.txt``. The release run of
release 1.0 ran every check again in ``make signoff`` on runs ps10, te13 and top20, and each
figure below came out the same (run record "Release 1.0").

=====================  ==============  ===================================================================
check                  result          figures
=====================  ==============  ===================================================================
scan shift             pass            port scheduler 2 x 1,433 flops, tag engine 4 x 1,325, twelve
                                       chains of 1,604 to 1,605 flops at the top pins (0.1% apart), all
                                       shifting the pattern through the flat top
flat timing            pass            every loaded net annotated at every level; ``func`` setup +24.8 ps
                                       at SS, hold +1.0 ps at FF; ``shift`` setup +7,370.1 ps, hold
                                       +1.5 ps at FF; every flop clocked in both modes; every boundary
                                       bus met (worst hold +15.9 ps, the tag engine's scan inputs)
clock targets          pass            insertion 473.1 ps at SS and 300.7 ps at FF (late arrival), skew
                                       92.3 and 60.0 ps, spread at the partitions' first clock buffers
                                       11.1 and 12.0 ps
hold buffers, SLVT     pass            port scheduler 1.16%, tag engine 5.28%, top 4.49% of cell area;
                                       SLVT 0% at every level
floorplan targets      pass            utilization 52.81% (tag engine) and 53.06% (port scheduler),
                                       widest plain channel 11.976 um (middle channel)
credit to decision     pass            7 cycles over 24 trials
=====================  ==============  ===================================================================

The worst flat hold, +1.0 ps at FF, is an event input into its input register in the west strip
(``event1_data[8]``). Sign-off of the top alone read the same path at +2.6 ps (run top18), so flat
timing reads it 1.6 ps worse, inside the 8 ps hold margin of the top's repair. In run top16 the
difference was 2.7 ps.

Every bad input of ``tests/cases/`` fails as it should (``make own-checks-cases``, 16 of 16 with
the hand-off's tap-arrival and SDC cases). The bump list's bad input runs in ``make test``.

Flat timing on stale databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat sessions and both judges ran on the partitions' whole sign-off runs (the port
scheduler's and the tag engine's ``layout/final.v`` and ``parasitics/*.spef``) and on the top's
``6_final.v`` and ``6_final.spef`` from its first routed pass, with a case file naming them and
two threads (``flat_timing.py --run --case FILE --threads 2``, about 3.5 minutes). That top
database predates the H-tree nets being named apart from their buffers. Every figure below is
from these stale databases and is not a result of the design.

The partitions were fully annotated (0 bare loaded nets of 42,009 in ``u_tag_engine`` and of
28,535 in each port scheduler). At the top, 19 loaded nets of 14,114 were bare, all of them nets
of the H-tree and the sixth branch (``clock_bar_west``, ``clock_branch_west``, ``clock_delay_N``
and others), and the SPEF reader named 693 pins that it could not find, such as
``clock_bar_west:43``, because each of those nets carried the name of a buffer. Both checks
therefore failed at every corner on the top's parasitics, as they should.

=============  ===============  ==============================================================
session        worst setup ps   worst hold ps
=============  ===============  ==============================================================
func SS        -36.6            -53.6, ``u_port_scheduler_0/decision_flow[5]`` to
                                ``g_port[0].u_decision_station.bus_out[7]``
func FF        +191.6           -75.3, same path
shift SS       +7,340.4         -53.6, same path
shift FF       +7,535.8         -75.3, same path
=============  ===============  ==============================================================

The worst setup path at SS runs from ``scan_in[10]`` to a leaf word of ``u_port_scheduler_3``.
In the worst hold path at FF the station's clock arrives at 316.5 ps and the port scheduler's
flop at 176.7 ps, partly because the H's bare nets carry no wire delay into the partitions.

==========================  ==========  ==========  =======
clock target                SS          FF          limit
==========================  ==========  ==========  =======
insertion delay             502.8 ps    330.6 ps    595 ps
skew across the subsystem   200.3 ps    140.6 ps    100 ps
tap arrival spread          1.5 ps      1.0 ps      25 ps
==========================  ==========  ==========  =======

The four port schedulers' taps arrive at exactly the same time at each corner, which shows that
the H's wires were missing. The flat sessions must be run again on the sign-off runs of the
rebuilt top.
