Hand-off note
=============

The subsystem is handed to chip integration as one hard block, ``packet_scheduler``, with the
tag engine and the four port schedulers inside it. The package holds its layout with every
level merged, its abstract for placement and timing at the chip level, the netlists, parasitics
and constraints of all three levels for flat timing, the H-tree scripts with their tap report,
and the flat timing reports of both modes. The design is not signed off (see Known limits).

Figures in this note come from the final databases of runs ps9 (``port_scheduler``), te11
(``tag_engine``) and top16 (``packet_scheduler``) and from a trial package built from them.


Package
-------

``make handoff`` writes the package to ``build/handoff/``. It starts no flow stage, sign-off run
or check, so the levels must be built and signed off first (``make signoff``, which also runs
``make check-flat-timing``). A missing or stale input stops it before anything is written, with
the target to run. An input is stale when a sign-off run judged another database than the
level's ``6_final.odb``, when a partition's views do not come from its final database, or when
the flat sessions are older than the sign-off netlists or read other ones.

::

   make handoff HANDOFF_RUNS="port_scheduler=ps9 tag_engine=te11 packet_scheduler=top16"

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
``NAME.func.sdc``, ``.shift.sdc``  constraints of each level by mode                          ``constraints/``, checked against the hashes that
                                                                                              sign-off recorded
``htree/``                         the H-tree script and the clock scripts that make runs     ``flow/packet_scheduler/`` and ``constraints/``
                                   with it, with the flow SDC and ``config.mk``               at the commit
``tap_arrivals.rpt``               arrivals at the five taps, the top's flops, insertion and  ``tap_report.tcl`` on the top's ``6_final.odb``,
                                   skew, and the H's buffers, at SS and FF                    one session per corner
``flat_timing/``                   the four flat sessions (``func`` and ``shift`` at SS and   ``make check-flat-timing``, as it left them
                                   FF): reports, figures, clock arrivals and annotation
``partition_budgets.rst``,         the Partition budgets note and this note                   ``doc/``
``handoff.rst``
``package_check.txt``              the package check                                          ``scripts/checks/handoff_package.py``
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

The flat sessions are copied and not judged again, because the check's judge may change
between the run that wrote them and the hand-off. Their verdict is the one that ``make
check-flat-timing`` printed (Project checks, Results).

Trial
~~~~~

We ran ``make handoff`` as a whole from runs ps9, te11 and top16 into ``build/handoff_try/`` on
three cores, in under 3 minutes. It wrote 92 files (545 MB). The package check passed all 13 items:
193 cells under the top, 148 masters, 4 port schedulers and 1 tag engine with their layout, 24 and 4
register files placed, 243 pins equal to the netlist's ports, and 323.136 x 190.080 um in both
views. The tap report gave the figures under Clock. The flat sessions were those of ``make
check-flat-timing`` on the same sign-off runs, written by the committed version of the check. The manifest records the top's sign-off report as
FAIL (see Known limits).

On damaged copies the check failed as it should. With the port scheduler's structure removed from
the GDS it reported the undefined cell, the missing partition, 11 masters absent and 8 of 24 and
0 of 4 register files placed. With ``event1_data[7]`` dropped from the LEF it reported that pin.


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
SDCs take that arrival from ``at_mean_arrival``, which they source from the sign-off command's
``/opt/signoff/sdc.tcl``, so a tool that reads them needs that file. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loads 4 fF. The partitions' budgets are in the Partition
budgets note.


Clock
-----

``core_clk`` enters at the southwest corner. The H-tree (``htree/htree.tcl``) runs before the tree
builder in the top's clock tree stage and ``clock_balance.tcl`` finishes the top's own branch after
it. ``clock_layers.tcl`` and ``clock_guides.tcl`` keep the H on M6 and M7 in global routing.

- Lead: a ``BUFx16f`` at the pin and two more 100 um apart, east along the south edge on M6
  (206.2 um), then north on M7 (93.7 um) to the root, a ``BUFx24`` at (207.4, 94.9).
- H: the bar runs along the middle channel on M6 to a buffer above each column, and M7 drops
  reach the port schedulers' clock pins at their centres. The tag engine's arm has its own
  ``BUFx12f`` beside the west bar buffer and runs 57 um west to the pin on its east edge.
- Taps: one per partition, five in all. The top's 2,494 flops hang on a sixth branch with three
  roots (west, tag channel, east), each delayed to the partitions' mean arrival.

===========================  ==============  ==============  =======
figure (run top16)           SS, ps          FF, ps          limit
===========================  ==============  ==============  =======
taps                         176.5 to 189.4  117.7 to 132.1
tap spread                   12.9            14.4            25
top's flops                  342.4 to 412.3  213.0 to 280.4
insertion to any flop        418.1           280.4           595
skew over every flop         78.5            67.4            100
flat insertion               444.4           299.7           595
flat skew                    69.9            67.4            100
===========================  ==============  ==============  =======

The first five rows are the tap report's, which counts the partitions' flops from their taps and
the latencies in their abstracts. The last two come from flat timing with every level's netlist and
parasitics. The partitions' trees are built to one latency (216 ps mean at SS in the tree
session), and their final latencies are in the Partition budgets note.


Power
-----

Each partition has M1 rails doubled on M2, M5 straps over its cells and macros, and M6 straps that
are its supply pins. The top adds M1 and M2 rails and M5 and M6 straps in its strips and channels,
M7 straps over everything that land on the partitions' M6 pins, and an M8 and M9 mesh. The M9
straps stand 50.4 um apart per rail, the bump pitch, and the LEF's supply pins are these straps.

For the IR analysis the feed points are one bump a strap in four rows centred on the die (24 on
VDD, 28 on VSS), each bump's pad taken as 16 um across and feeding its strap at nine points 2 um
apart. Macro power is 2.0 mW per ``fakeregfile_128x64`` and 1.2 mW per ``fakeregfile_64x64``. The
3% limit per rail is shared out as 1% inside each partition and 2% at the top.

==================  ===============  ===============  =======  =======
level (run)         VDD              VSS              limit    power
==================  ===============  ===============  =======  =======
port scheduler      0.41%, 2.85 mV   0.37%, 2.56 mV   1%       13.0 mW
(ps9)
tag engine (te11)   0.36%, 2.51 mV   0.54%, 3.79 mV   1%       31.3 mW
top (top16)         **2.41%**,       1.62%, 11.4 mV   2%       91.3 mW
                    16.9 mV
==================  ===============  ===============  =======  =======

The top's worst drop lies over the tag engine's centre, where the top's M7 and M8 straps carry the
tag engine's 31 mW. Sign-off counts the percentages against 0.70 V. The top's 91.3 mW include
the five partitions, which its analysis counts as macros (83.5 mW).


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

- The design is not signed off. Both partitions pass sign-off (runs ps9 and te11). The top's
  sign-off run (top16) is open on the rows below. Its report ends in FAIL only because the
  pending list of that run still held rows under which nothing failed any more (equivalence,
  gate simulation, DRC, LVS and others), which have since been removed.
- Flat timing across both levels misses hold at FF by 1.7 ps in ``func`` on two input ports into
  top flops, and 392 of the top's nets that end on partition pins have no parasitics in the flat
  sessions, so paths across the partitions' edges leave out the top's wire on those nets. The
  hand-off target, flat timing meeting every target at SS and FF, is therefore not reached.
- The register files have typical timing only, used at every corner with a 10% derate.
- The register files' cells are empty in the GDS, because the kit has no layout for them. The GDS
  references them (24 ``fakeregfile_128x64`` and 4 ``fakeregfile_64x64``) without a structure,
  and integration must supply the layout.
- The outline is 323.136 x 190.080 um, 1.70:1 against the specification's "about 1.6:1". The
  tag engine came out 27 um wider and the port schedulers 10 um taller than planned, and the
  outline follows the partitions and the channels between them. The channels that carry the most
  wires stay near the 12 um limit, and the width was taken back from the others (Floorplan note,
  Outline).
- The subsystem has 167,950 placed cells (port scheduler 28,348 x 4, tag engine 41,585, top
  12,973) against the estimate of 114,000. ``TAG_WIDTH`` is 20, the smallest accepted width, which
  comes nearest the estimate (Design plan, Sizing parameter).
- Mutants survive that no port can show (Verification, What is not checked). The top's check
  catches 29 of 30. Its survivor, in a port scheduler's search, delays a decision by a cycle only
  while inserts are in flight as the calendar runs empty, where the specification bounds neither
  latency nor rate. The tag engine's own check catches 27 of 30, and the port scheduler's 90%
  (run ps9). The tag engine's survivors remove the forwarding of a last tag between two events of
  one flow, which the backlog rule keeps from meeting in the lane, change a quarter-flag write in
  a way that no tag can show, or change the initialization order without changing any state.
- The meaning of the backlog flag (clear means the flow is empty, counted and filed nowhere) must
  be confirmed with the queue manager's owner (Design plan, Integration notes).

Rows left in ``signoff/pending``:

==========================================  =============================================================
row                                         figure (run top16)
==========================================  =============================================================
electrical slew, ``func`` and ``shift``,    29 pins over 320 ps, worst 398 ps at the input buffer of
SS                                          ``scan_in[10]``, whose net runs 185 um to port scheduler 3
electrical slew, ``func`` and ``shift``,    one pin at 320.7 ps
TT
clock slew, ``func`` and ``shift``, TT      14 of the top's 2,494 clock pins over 60 ps, worst 183.9 ps
                                            in the east strip
routing ``Rect_Only`` on M6                 3 markers where the tag engine's clock arm meets its pin
IR drop on VDD                              2.41% against 2%
record                                      no row for the top in ``runs/signoff.csv`` yet
``scan_chain_balance``                      twelve chains of 1,247 to 2,650 flops, 53% apart
``flat_timing``                             hold -1.7 ps at FF, 392 bare top nets (runs top16, ps9, te11)
==========================================  =============================================================
