Hand-off note
=============

The subsystem is handed to chip integration as one hard block, ``packet_scheduler``, with the
tag engine and the four port schedulers inside it. The package holds its layout with every
level merged, its abstract for placement and timing at the chip level, the netlists, parasitics
and constraints of all three levels for flat timing, the H-tree scripts with their tap report,
and the flat timing reports of both modes. Every level passes its own sign-off, and flat timing
across the three levels meets setup and hold in both modes at SS and FF. The open points are
under Known limits.

Main has since moved toward release 1.1, with the outline reshaped to 1.611:1 and the top's clock
trimmed on the extraction (run record "Outline of 1.6:1 and skew with room"). Its top misses
setup by 3.3 ps on one path and is not signed off, so this note keeps describing the package of
release 1.0, with two changes to how the package is made: its SDCs are now written in plain SDC
(Constraints) and its tap-arrival report times every flop in place (Clock note, Measured
arrivals).

Figures in this note come from the release run of release 1.0: the final databases of runs ps10
(``port_scheduler``), te13 (``tag_engine``) and top20 (``packet_scheduler``), built by one ``make
signoff`` from a clean checkout, flat timing on their sign-off outputs, and ``make handoff`` on
them (run record "Release 1.0"). Every figure compared equals that of the closure runs ps9, te12
and top18, and some figures below still name the closure run that first measured them.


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
port scheduler    ps10   PASS, 29 checks   +24.8      +10.5    28,348   1.16%     27 of 30
tag engine        te13   PASS, 29 checks   +42.9      +11.2    41,721   5.28%     27 of 30
top               top20  PASS, 30 checks   +22.3      +2.6     13,439   4.49%     29 of 30
================  =====  ================  =========  =======  =======  ========  ========

In the top's run the partitions are timed by their Liberty views. Its worst data slew is 282.7 ps
at SS (limit 320 ps), its worst clock slew 45.7 ps at TT (limit 60 ps), and routing has no
violation.

Flat timing reads the three sign-off runs' netlists and parasitics, with every loaded net of every
level annotated. In ``func`` it gives setup +24.8 ps at SS and hold +1.0 ps at FF, on
``event1_data[8]`` into its input register, which the top alone reads at +2.6 ps. In ``shift`` it
gives setup +7,370.1 ps and hold +1.5 ps at FF. Every partition boundary meets its budget, the
least hold slack being +15.9 ps at the tag engine's scan inputs (Partition budgets note).


Package
-------

``make handoff`` writes the package to ``build/handoff/``. It starts no flow stage, sign-off run
or check, so the levels must be built and signed off first (``make signoff``, which also runs
``make check-flat-timing``). A missing or stale input stops it before anything is written, with
the target to run. An input is stale when a sign-off run judged another database than the
level's ``6_final.odb``, when a partition's views do not come from its final database, or when
the flat sessions are older than the sign-off netlists or read other ones.

::

   make handoff HANDOFF_RUNS="port_scheduler=ps10 tag_engine=te13 packet_scheduler=top20"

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
per mode and corner it passed all 36 items on top21, every slack equal to the own SDC's.

The flat sessions are copied and not judged again, because the check's judge may change
between the run that wrote them and the hand-off. Their verdict is the one that ``make
check-flat-timing`` printed (Project checks, Results).

Release package
~~~~~~~~~~~~~~~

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
shift    100 MHz (10 ns)           ``scan_enable`` held at 1. Every port 2,000 ps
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
- The kit's clock gate passes a rising edge only through an arc that OpenSTA drops while SE is
  held at 1, so in shift no flop behind a gate would be clocked. The script's sessions and the
  SDC check hold each gate's SE at 0 before the SDC is read, which times the gates open as
  sign-off does.


Clock
-----

``core_clk`` enters at the southwest corner. The H-tree (``htree/htree.tcl``) runs before the tree
builder in the top's clock tree stage and ``clock_balance.tcl`` finishes the top's own branch after
it. ``clock_layers.tcl`` and ``clock_guides.tcl`` keep the H on M6 and M7 in global routing.

- Lead: a ``BUFx16f`` at the pin and two more 100 um apart, east along the south edge on M6
  (206.2 um), then north on M7 (93.7 um) to the root, a ``BUFx24`` at (207.4, 94.9).
- H: the bar runs along the middle channel on M6 to a buffer above each column, and M7 drops
  reach the port schedulers' clock pins at their centres. The tag engine's arm has its own
  ``BUFx16f`` beside the west bar buffer and runs 57 um west to the pin on its east edge, which
  is as wide as the arm's wire and lies on an M6 track of the top.
- Taps: one per partition, five in all. The top's 2,494 flops hang on a sixth branch with three
  roots (west, tag channel, east), each delayed to the partitions' mean arrival. A flop more than
  40 um from its leaf buffer gets a ``BUFx6f`` of its own (eight in run top18).

===========================  ==============  ==============  =======
figure (run top18)           SS, ps          FF, ps          limit
===========================  ==============  ==============  =======
taps                         176.8 to 186.9  117.8 to 128.6
tap spread                   10.2            10.8            25
top's flops                  344.8 to 437.1  221.1 to 281.1
insertion to any flop        437.1           281.1
skew over every flop         103.0           60.0
flat insertion               473.1           300.7           595
flat skew                    92.3            60.0            100
flat spread at the           11.1            12.0            25
partitions' first buffers
===========================  ==============  ==============  =======

The first five rows are the tap report's, which counts the partitions' flops from their taps and
the latencies of their own databases. The last three come from flat timing with every level's
netlist and parasitics, which times every flop in place and is the figure of record (insertion at
the late arrival, with the derate). The tap report's skew at SS is above 100 ps because in its own
run the tag engine's clock pin is driven with a sharp edge, while in place it sees the arm's 42 ps
of slew and its earliest flops arrive later (Clock note, Measured arrivals). The partitions' trees
are built to one latency (216 ps mean at SS in the tree session), and their final latencies are in
the Partition budgets note.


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
port scheduler      0.41%, 2.85 mV   0.37%, 2.56 mV   1%       13.0 mW
(ps9)
tag engine (te12)   0.44%, 3.11 mV   0.38%, 2.67 mV   1%       31.3 mW
top (top18)         1.58%, 11.1 mV   1.14%, 7.96 mV   2%       91.3 mW
==================  ===============  ===============  =======  =======

The top's worst drop lies over the tag engine's centre on both rails, where the top's M7 and M8
straps carry the tag engine's 31 mW. With the M8 straps at 21.6 um (run top16) it was 2.41% on
VDD. Sign-off counts the percentages against 0.70 V. The top's 91.3 mW include the five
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
                                                    (runs te12, ps9, top18)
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

- The subsystem has 168,552 placed cells (port scheduler 28,348 x 4, tag engine 41,721, top
  13,439) against the estimate of 114,000. ``TAG_WIDTH`` is 20, the smallest accepted width, which
  comes nearest the estimate (Design plan, Sizing parameter).
- The register files have typical timing only, used at every corner with a 10% derate.
- The register files' cells are empty in the GDS, because the kit has no layout for them. The GDS
  references them (24 ``fakeregfile_128x64`` and 4 ``fakeregfile_64x64``) without a structure,
  and integration must supply the layout.
- Release 1.0's outline is 323.136 x 190.080 um, 1.70:1 against the specification's "about
  1.6:1", because the outline follows the partitions and the channels between them. Main reshapes
  the partitions for 315.792 x 196.020 um (1.611:1), which its top's sign-off reads within the
  goal of 1.57 to 1.63 (Floorplan note, Outline); it becomes the package's outline with release
  1.1.
- Mutants survive. Sign-off's draw leaves 3 of 30 uncaught in each partition (runs ps9 and te12,
  90% against a bar of 85%), and 1 in the top's (run top18). The top's survivor holds
  ``set_valid`` at 1 in port scheduler 1's search, which delays a decision by a cycle only while
  inserts are in flight as the calendar runs empty, where the specification bounds neither
  latency nor rate. The tag engine's survivors remove the forwarding of a last tag or change a
  quarter-flag write in ways that no port can show (Verification, What is not checked). The port
  scheduler's invert the clock of one leaf clock gate, hold a register file's read enable at 1 and
  hold one bit of the leaf load logic at 1, and that note does not cover them.
- The meaning of the backlog flag (clear means the flow is empty, counted and filed nowhere) must
  be confirmed with the queue manager's owner (Design plan, Integration notes).
