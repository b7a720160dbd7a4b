Hand-off note
=============

The subsystem is handed to chip integration as one hard block, ``packet_scheduler``, with the
tag engine and the four port schedulers inside it. The package holds its layout with every
level merged, its abstract for placement and timing at the chip level, the netlists, parasitics
and constraints of all three levels for flat timing, the H-tree scripts with their tap report,
and the flat timing reports of both modes. Every level passes its own sign-off, and flat timing
across the three levels meets setup and hold in both modes at SS and FF. The open points are
under Known limits.

This note describes the package of release 1.1. Against release 1.0 the outline is 1.611:1
(315.792 x 196.020 um, was 1.70:1), the top's clock is trimmed on the extraction so that skew
over every flop is 81.3 ps at SS (was 92.3 ps), the package's SDCs are plain SDC, one per
mode and corner (Constraints), and its tap-arrival report times every flop in place and equals
flat timing (Clock note, Measured arrivals).

Figures in this note come from the release run of release 1.1: the final databases of runs ps12
(``port_scheduler``), te15 (``tag_engine``) and top23 (``packet_scheduler``), built by one ``make
signoff`` from a clean checkout of commit 9600a07, flat timing on their sign-off outputs, and
``make handoff`` on them (run record "Release 1.1"). Every figure compared equals that of the
closure runs ps11, te14 and top22b, and some figures below still name the run that first measured
them.


Sign-off
--------

Every level was built by one ``make signoff`` from a clean checkout. The top has an ECO stage
after detailed routing, which repairs slew, setup and hold on the extracted database and then
routes the whole block again from the updated guides. Each sign-off below is a whole run on the level's final database, and
``signoff/pending`` is empty. ``signoff run --release`` gave the same verdicts.

================  =====  ================  =========  =======  =======  ========  ========
level             run    verdict           setup SS   hold FF  cells    hold      mutants
                                           ps         ps                buffers   caught
================  =====  ================  =========  =======  =======  ========  ========
port scheduler    ps12   PASS, 29 checks   +11.3      +11.9    28,346   1.24%     27 of 30
tag engine        te15   PASS, 29 checks   +35.9      +10.6    41,581   5.15%     27 of 30
top               top23  PASS, 30 checks   +26.6      +5.0     13,687   5.41%     29 of 30
================  =====  ================  =========  =======  =======  ========  ========

In the top's run the partitions are timed by their Liberty views. Its worst data slew is 256.4 ps
at SS (limit 320 ps), its worst clock slew 36.2 ps at TT (limit 60 ps), and routing has no
violation.

Flat timing reads the three sign-off runs' netlists and parasitics, with every loaded net of every
level annotated. In ``func`` it gives setup +11.3 ps at SS, on a path inside each port scheduler
(``u_search.buffer_position[0][5]`` to ``u_search.leaf_bits[4]``, which the port scheduler's own
sign-off reads the same), and hold +3.8 ps at FF, on ``event2_data[10]`` into its input register. In ``shift`` it gives setup +7,365.5 ps and hold
+3.3 ps at FF. Every partition boundary meets its budget, the least hold slack being +12.5 ps at the tag engine's scan outputs
(Partition budgets note).


Package
-------

``make handoff`` writes the package to ``build/handoff/``. It starts no flow stage, sign-off run
or check, so the levels must be built and signed off first (``make signoff``, which also runs
``make check-flat-timing``). A missing or stale input stops it before anything is written, with
the target to run. An input is stale when a sign-off run judged another database than the
level's ``6_final.odb``, when a partition's views do not come from its final database, or when
the flat sessions are older than the sign-off netlists or read other ones.

::

   make handoff HANDOFF_RUNS="port_scheduler=ps12 tag_engine=te15 packet_scheduler=top23"

``HANDOFF_DIR`` sets another folder, ``HANDOFF_CPUS`` and ``HANDOFF_THREADS`` the cores of the
OpenROAD sessions (by default the top's own cores and threads), and ``FLAT_DIR`` the flat
sessions (``build/checks/flat``).

=================================  =========================================================  ================================================
file                               contents                                                   source
=================================  =========================================================  ================================================
``packet_scheduler.gds``           the subsystem's layout, the partitions' GDS merged in      the top's ``6_final.gds``
``packet_scheduler.lef``           abstract: 243 signal pins on the edges, VDD and VSS on     ``abstract.tcl`` on the top's ``6_final.odb``
                                   M9, every used layer obstructed
``packet_scheduler_C.lib``         timing model at corner C (``slow``, ``typical``,           ``handoff.tcl`` on the top's ``6_final.odb`` and
                                   ``fast``)                                                  ``6_final.spef``, one session per corner
``NAME.v``                         final netlist of each level, physical cells left out       sign-off's ``layout/final.v``
``NAME.CORNER.spef``               extracted parasitics of each level at SS, TT and FF        sign-off's ``parasitics/``
``NAME.MODE.CORNER.sdc``           constraints of each level by mode (``func``, ``shift``)    ``standalone_sdc.py`` on ``constraints/``, which
                                   and corner (``SS``, ``FF``), with the reference pin of     is checked against the hashes that sign-off
                                   the port delays written in                                 recorded, and the level's ``6_final.odb``
``htree/``                         the H-tree script and the clock scripts that make runs     ``flow/packet_scheduler/`` and ``constraints/``
                                   with it, with the flow SDC and ``config.mk``               at the commit
``tap_arrivals.rpt``               arrivals at the five taps, the top's flops, insertion and  ``tap_report.tcl`` on the top's ``6_final.odb``,
                                   skew, and the H's buffers, at SS and FF                    one session per corner
``flat_timing/``                   the four flat sessions (``func`` and ``shift`` at SS and   ``make check-flat-timing``, as it left them
                                   FF): reports, figures, clock arrivals and annotation
``partition_budgets.rst``,         the Partition budgets note and this note                   ``doc/``
``handoff.rst``
``package_check.txt``              the package check                                          ``scripts/checks/handoff_package.py``
``sdc_check.txt``                  the SDC check                                              ``scripts/checks/handoff_sdc.py``
``MANIFEST``                       each file's size and sha256 and the run behind it, the     ``scripts/handoff_manifest.py``
                                   commit, the state of the work tree and each level's
                                   sign-off verdict
=================================  =========================================================  ================================================

The clock scripts are taken from the commit rather than the work tree, which may already hold
changes for the next run, and the manifest names every tracked file that differs from the commit.
The netlists and parasitics are sign-off's because flat timing reads the same files. Sign-off
extracts each level once, and writes the same parasitics under each corner's name, since the kit
has one set of RC rules. The top's Liberty views read the flow's extraction (``6_final.spef``),
which sign-off's differs from in its via resistances.

The top's views are written as the partitions' abstracts are. The LEF and each Liberty corner have
an OpenROAD session of their own, because with several corners loaded every view takes the slow
corner's clock to output. The Liberty sessions read the partitions' views at the same corner and
the top's flow SDC without ``set_driving_cell``, which ``write_timing_model`` would count into every
arc. The flow SDC leaves ``scan_enable`` free, so the shift arcs stay in the views.

The package check opens the GDS in KLayout and the LEF in OpenROAD. It fails when a cell that
the GDS references has no structure, when a cell other than the register files is empty, when a
master of the netlists is not in the GDS, when a partition's cell is missing, empty or placed
another number of times than in the top's netlist, when the register files are placed another
number of times than in the netlists, and when the LEF's signal pins differ from the top's netlist
ports or its size from the GDS outline. Its bad inputs are in ``tests/cases/handoff/`` (a partition
whose structure is missing from the GDS, and a LEF with one pin dropped).

The SDC check reads each packaged SDC in OpenSTA with the level's packaged netlist and SPEF, in a
session where ``source`` fails, and the level's own SDC in OpenROAD on its ``6_final.odb`` with
the same SPEF, one session per mode and corner. It fails when a packaged SDC still names the
helper, when a session stops or warns while it reads its SDC, when a figure is missing, and when
the worst setup or hold slack of the two sessions differs by more than 0.1 ps at SS or FF. The own
SDC is read in OpenROAD because only there can the helper tell the register files and the
partitions from registers and leave them out of the mean, as in sign-off. Its bad input is
``tests/cases/handoff/sdc_case.func.sdc``, which still sources the helper. A package that holds
it unchanged for both corners fails all six items for its small design (``sdc_case.v``). With one
SDC per mode, the check passed all 30 items on release 1.0 (largest difference 0.081 ps) and
failed eight on main's run top21, where the top's slacks differed by 1.2 to 1.5 ps. With one SDC
per mode and corner it passed all 36 items on top21, and on release 1.1's package, every slack
equal to the own SDC's.

The flat sessions are copied and not judged again, because the check's judge may change
between the run that wrote them and the hand-off. Their verdict is the one that ``make
check-flat-timing`` printed (Project checks, Results).

Release package
~~~~~~~~~~~~~~~

The package of release 1.1 is built by ``make handoff`` from runs ps12, te15 and top23 after the
release run's ``make signoff``, on a commit that differs from the release commit 9600a07 only in
documents and run records. The run record "Release 1.1" gives its size, time and checks. Its
package check and SDC check passed on the closure runs ps11, te14 and top22b (13 of 13 and 36 of
36 items), with LEF and GDS both 315.792 x 196.020 um.

The package of release 1.0 was built by ``make handoff`` from runs ps10, te13 and top20 right
after the release run's ``make signoff``, on commit dd85010 with a clean work tree, in 1 minute
45 seconds on eight cores. It holds 108 files and the manifest (522 MB without its work folder),
and its check passed all 13 items: 198 cells defined under ``packet_scheduler``, both partitions'
layouts placed (4 and 1), 24 and 4 register files placed, 243 LEF pins equal to the netlist's
ports, and 323.136 x 190.080 um in both views. The manifest gives sign-off's verdict PASS at
every level. An earlier trial of the top's LEF session stopped on tracing the top's scan chains,
which pass through the partitions (``FLW-0936``), so the session traces chains only in a level
without partitions.

The first trial of ``make handoff``, from runs ps9, te11 and top16 into ``build/handoff_try/``,
wrote 92 files (545 MB) in under 3 minutes, and its package check passed all 13 items, with 243
LEF pins equal to the netlist's ports and 323.136 x 190.080 um in both views. On damaged copies of that package
the check failed as it should. With the port scheduler's structure removed from the GDS it
reported the undefined cell, the missing partition, 11 masters absent and 8 of 24 and 0 of 4
register files placed. With ``event1_data[7]`` dropped from the LEF it reported that pin.


Corners, modes and constraints
------------------------------

=======  ==================  ====================================================================
corner   conditions          use
=======  ==================  ====================================================================
SS       0.63 V, 100 C       setup and hold, 5% OCV on cells and nets, 35 ps setup uncertainty
TT       0.70 V, 25 C        Liberty view, slew and capacitance at sign-off
FF       0.77 V, 0 C         hold, 5% OCV, 10 ps hold uncertainty
=======  ==================  ====================================================================

The register files have a typical view only. It is used at every corner with a derate of 10%
on each side, so paths through them are estimates at SS and FF.

=======  ========================  =============================================================
mode     clock                     constraints
=======  ========================  =============================================================
func     892.9 MHz (1,119.9 ps)    ``scan_enable`` held at 0. Event and decision streams 450 ps
                                   in and out, credits 600 ps in and 450 ps out, reset and scan
                                   450 ps
shift    100 MHz (10 ns)           ``scan_enable`` free and timed as data. Every port 2,000 ps
=======  ========================  =============================================================

Every delay has a minimum of 0 ps and counts from the mean clock arrival at the registers. The
SDCs in ``constraints/`` take that arrival from ``at_mean_arrival``, which they source from the
sign-off command's ``/opt/signoff/sdc.tcl``. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output loads 4 fF. The partitions' budgets are in the Partition budgets note.

The package's SDCs source nothing. ``scripts/standalone_sdc.py`` writes each one from its file in
``constraints/`` with ``-clock core_clk -reference_pin [get_pins {PIN}]`` in place of the helper's
call, and a first line that names the source. Sign-off reads one corner per session, and with one
corner loaded ``at_mean_arrival`` returns the register nearest that corner's mean arrival. SS and
FF pick different registers at every level, and one pin cannot stand for both: at the top of run
top21 the best single register left the worst slacks 1.2 to 1.5 ps off. So the package holds one SDC per
mode and corner, and the script reads the level's final database with the package's SPEF in an
OpenROAD session at that corner alone and writes in the pin that the helper returned as the SDC
was read. An integrator times each corner with its own file.

- The top's SDC calls the helper before it sets its derates, so its pick is nearest the mean
  without derates. A later call picks another register, so the script reads the pin from the
  constraints as the SDC left them.
- ``scan_enable`` is timed in ``shift`` from its port to the SE pin of every scan flop and clock
  gate, against one shift period with the port's 2,000 ps input delay, at SS and FF. This
  assumes that the tester changes ``scan_enable`` at least one shift period (10 ns at 100 MHz)
  before the next ``core_clk`` edge, when shift ends and when it starts again. Capture itself is
  timed in ``func``. No multicycle path or other exception is set.


Clock
-----

``core_clk`` enters at the southwest corner. The H-tree (``htree/htree.tcl``) runs before the tree
builder in the top's clock tree stage and ``clock_balance.tcl`` finishes the top's own branch after
it. ``clock_layers.tcl`` and ``clock_guides.tcl`` keep the H on M6 and M7 in global routing.

- Lead: a ``BUFx16f`` at the pin and two more at equal distances, east along the south edge on
  M6 (201.0 um), then north on M7 (96.7 um) to the root, a ``BUFx24`` at (202.2, 97.9), where the
  column channel meets the middle channel.
- H: the bar runs along the middle channel on M6 to a buffer above each column, and M7 drops
  reach the port schedulers' clock pins at their centres. The tag engine's arm has its own
  ``BUFx16f`` beside the west bar buffer and runs 55.9 um west to the pin on its east edge, which
  is as wide as the arm's wire and lies on an M6 track of the top.
- Taps: one per partition, five in all. The top's 2,494 flops hang on a sixth branch with three
  roots (west, tag channel, east), each delayed to the partitions' mean arrival. A flop more than
  40 um from its leaf buffer gets a ``BUFx6f`` of its own (ten in run top22b). The top's ECO then
  trims the clock on the extraction: top flops more than 25 ps before the partitions' mean move
  onto ``BUFx4f`` delay buffers (24 in run top22b; Clock note, Trim on the extraction).

===========================  ==============  ==============  =======
figure (run top22b)          SS, ps          FF, ps          limit
===========================  ==============  ==============  =======
taps                         171.4 to 183.1  114.3 to 127.2
tap spread                   11.7            12.9            25
top's flops                  356.2 to 437.5  221.1 to 285.0
insertion to any flop        468.1           304.4           595
skew over every flop         81.3            63.9            100
register-file clock pins     318.0 to 372.0  215.8 to 269.7
flat insertion               468.1           304.4           595
flat skew                    81.3            63.8            100
flat spread at the           12.4            13.9            25
partitions' first buffers
===========================  ==============  ==============  =======

The first five rows are the tap report's, which times every flop in place from the package's
netlists and extractions. The last three come from the flat check's sessions, which do the same
with every level's sign-off netlist and parasitics and are the figure of record (insertion at the
late arrival, with the derate); the two agree within 0.1 ps. At SS the skew's ends are port 3's
virtual-time station (earliest) and port 3's credit input register (latest). The partitions'
trees are built to one latency, and their final latencies are in the Partition budgets note.


Power
-----

Each partition has M1 rails doubled on M2, M5 straps over its cells and macros, and M6 straps that
are its supply pins. The top adds M1 and M2 rails and M5 and M6 straps in its strips and channels,
M7 straps over everything that land on the partitions' M6 pins, and an M8 and M9 mesh. The M8
straps stand 10.8 um apart per rail (21.6 um up to run top16), the M9 straps 50.4 um, the bump
pitch, and the LEF's supply pins are the M9 straps.

For the IR analysis the feed points are one bump a strap in four rows centred on the die (24 on
VDD, 28 on VSS), each bump's pad taken as 16 um across and feeding its strap at nine points 2 um
apart. Macro power is 2.0 mW per ``fakeregfile_128x64`` and 1.2 mW per ``fakeregfile_64x64``. The
3% limit per rail is shared out as 1% inside each partition and 2% at the top.

==================  ===============  ===============  =======  =======
level (run)         VDD              VSS              limit    power
==================  ===============  ===============  =======  =======
port scheduler      0.35%, 2.47 mV   0.53%, 3.73 mV   1%       13.1 mW
(ps11)
tag engine (te14)   0.61%, 4.26 mV   0.53%, 3.71 mV   1%       31.2 mW
top (top22b)        1.33%, 9.29 mV   1.22%, 8.56 mV   2%       91.3 mW
==================  ===============  ===============  =======  =======

The top's worst drop lies over the tag engine's centre on both rails, where the top's M7 and M8
straps carry the tag engine's 31 mW. With the M8 straps at 21.6 um (run top16) it was 2.41% on
VDD, and on release 1.0's outline 1.58%. Sign-off counts the percentages against 0.70 V. The top's 91.3 mW include the five
partitions, which its analysis counts as macros (83.5 mW).


Scan
----

Scan is full scan with location-ordered chains: four in the tag engine and two in each port
scheduler, each inside its level. Each of the twelve top chains passes one partition chain and
then a segment of the top's own flops, which the top's placement stitches between the partition's
``scan_out`` pin and the top's port. Shift runs at up to 100 MHz with ``scan_enable`` high, which
also opens every clock gate.

==================  ==============================  ====================================
top pins            partition chains                flops, partition + top segment
                                                    (runs te14, ps11, top22b)
==================  ==============================  ====================================
``scan_in[3:0]``    ``u_tag_engine`` chains 0 to 3  1,325 + 280 = 1,605 each
``scan_in[5:4]``    ``u_port_scheduler_0``          1,433 + 172 = 1,605 each
``scan_in[7:6]``    ``u_port_scheduler_1``          1,433 + 172 = 1,605 each
``scan_in[9:8]``    ``u_port_scheduler_2``          1,433 + 172 = 1,605 each
``scan_in[11:10]``  ``u_port_scheduler_3``          1,433 + 171 = 1,604 each
==================  ==============================  ====================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Every link inverts (``SDFH`` has only QN),
and the scan check gives each chain's polarity. A shift takes 1,605 cycles.


Known limits
------------

- The subsystem has 168,652 placed cells (port scheduler 28,346 x 4, tag engine 41,581, top
  13,687) against the estimate of 114,000. ``TAG_WIDTH`` is 20, the smallest accepted width, which
  comes nearest the estimate (Design plan, Sizing parameter).
- The register files have typical timing only, used at every corner with a 10% derate.
- The register files' cells are empty in the GDS, because the kit has no layout for them. The GDS
  references them (24 ``fakeregfile_128x64`` and 4 ``fakeregfile_64x64``) without a structure,
  and integration must supply the layout.
- Skew across the subsystem misses its limit in this package. Over the flops alone it is 81.3 ps
  at SS and 63.8 ps at FF, but the 28 register files are clocked elements too, and their read
  clock pins arrive from 318.0 ps at SS (tap-arrival report), so the skew over every clocked
  element is 119.5 ps at SS against 100 ps (69.2 ps at FF). The partitions' clock step let a
  register file's buffer move a whole tree level ahead of the registers and bounded it on the late
  side only. The step is repaired on main, and this package does not carry the repair. The write
  clock pins were not measured in this package. The late end over the flops is port 3's credit
  input register, whose leaf buffer in the east strip stands behind the tree builder's own repair
  buffer (Clock note, Measured arrivals and the far-flop pass).
- ``scan_enable`` is held constant in both modes of this package's SDCs, so its tree to the scan
  flops and clock gates is not timed here. The scan protocol must give it one shift period
  (10 ns at 100 MHz) to settle before the next ``core_clk`` edge. The SDCs on main time it in
  ``shift`` against that period.
- Mutants survive. Sign-off's draw leaves 3 of 30 uncaught in each partition (runs ps11 and te14,
  90% against a bar of 85%), and 1 in the top's (run top22b). The top's survivor holds
  ``set_valid`` at 1 in port scheduler 1's search, which delays a decision by a cycle only while
  inserts are in flight as the calendar runs empty, where the specification bounds neither
  latency nor rate. The tag engine's survivors remove the forwarding of a last tag or change a
  quarter-flag write in ways that no port can show (Verification, What is not checked). The port
  scheduler's invert the clock of one leaf clock gate, hold a register file's read enable at 1 and
  hold one bit of the leaf load logic at 1, and that note does not cover them.
- The meaning of the backlog flag (clear means the flow is empty, counted and filed nowhere) must
  be confirmed with the queue manager's owner (Design plan, Integration notes).
