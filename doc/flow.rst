Partition flow
==============

The two hardened partitions, ``port_scheduler`` (placed four times at the top) and ``tag_engine``,
are built with the OpenROAD flow scripts of the installed flow in ASAP7, from the RTL to a routed
database and its GDS. The root ``Makefile`` drives the flow one stage at a time, saves a
database after each stage and restarts from the first stage whose inputs changed. The top level
adds its own targets through ``flow/packet_scheduler/rules.mk``.

Files
-----

========================================  ==============================================================
file                                      contents
========================================  ==============================================================
``Makefile``                              stages, keys, targets
``flow/common/config.mk``                 settings shared by both partitions, by stage
``flow/common/procs.tcl``                 procs for repeated work: finding macros and ports, placing
                                          macros and blockages, pin groups, snapping to the grids
``flow/common/scan_swap.tcl``             scan flops after the floorplan
``flow/common/scan_stitch.tcl``           first placement and the partition's scan chains
``flow/common/pdn.tcl``                   power grid of both partitions
``flow/common/report_placement.tcl``      timing, cells and area after placement
``flow/common/partition.mk``              settings of the partitions alone, from the clock tree on
``flow/common/cts_before.tcl``            clock wires on M5, macro clock pins off the clock net
``flow/common/cts_after.tcl``             macro clock buffers, surplus delay buffers out, root delay,
                                          SDC read again, repair after the tree
``flow/common/global_route_before.tcl``   setup margin for repair after global routing
``flow/common/global_route_after.tcl``    the global router's parasitics, for the stage report
``flow/common/report_stage.tcl``          timing at SS and FF, clock arrivals, hold buffers and cells
                                          after the tree, after global routing and at the end
``flow/common/route_eco.tcl``             the routed ECO: RVT cells of near-critical paths to LVT
``flow/common/route_eco_apply.tcl``       the routed ECO applied, and the grid's M3 landings grown
``flow/common/supply_vias.tcl``           M3 landings of the grid's via stacks grown to 37 nm
``flow/NAME/config.mk``                   a partition's sources, outline, pins, macros
``flow/NAME/pins.tcl``                    pin placement
``flow/NAME/macros.tcl``                  macro placement and keep-outs
``constraints/NAME.func.sdc``             functional mode (sign-off)
``constraints/NAME.shift.sdc``            scan shift mode (sign-off)
``constraints/NAME.flow.sdc``             what the flow reads: functional, ``scan_enable`` free
``scripts/macro_views.py``                macro Liberty views without power
``scripts/flow_stamp.py``                 content key of a stage
``scripts/partition_size.py``             outline from the synthesis report
``scripts/check_floorplan.py``            floorplan and scan check of a placed partition
``scripts/layout_image.py``               picture of a placed partition (KLayout)
``scripts/signoff.mk``                    ``make signoff`` and ``make handoff``
``flow/packet_scheduler/handoff.tcl``     the top's Liberty view at one corner
========================================  ==============================================================

Running it
----------

``make NAME-STAGE`` runs a partition up to that stage, ``make NAME`` up to the placement
report. Both partitions may run side by side (``make -j2 partitions``). The port scheduler runs
four threads on cores 0 to 3 and the tag engine eight on cores 4 to 11 (``NUM_CORES.NAME`` and
``CPUS.NAME`` on make's command line change them), each pinned with ``taskset``, and a lock per
partition keeps a second make out of a build folder in use. Builds go to
``build/port_scheduler/``, ``build/tag_engine/`` and ``build/views/``, and each sign-off run of
``make NAME-signoff`` to ``build/signoff_NAME/``. The stages from the clock tree on print their
report when they end (``make NAME-cts``, ``NAME-global_route``, ``NAME-finish``).

=====================  ===============================  =====================================
target                 flow steps                       saved database
=====================  ===============================  =====================================
``NAME-synth``         Yosys (``read_slang``)           ``1_synth.odb``
``NAME-floorplan``     outline, pins, scan swap         ``2_1_floorplan.odb``
``NAME-macros``        macro placement, blockages       ``2_2_floorplan_macro.odb``
``NAME-taps``          tap cells                        ``2_3_floorplan_tapcell.odb``
``NAME-grid``          power grid                       ``2_floorplan.odb``
``NAME-stitch``        first placement, scan chains     ``3_2_place_iop.odb``
``NAME-global_place``  timing-driven global placement   ``3_3_place_gp.odb``
``NAME-resize``        port buffers, ``repair_design``  ``3_4_place_resized.odb``
``NAME-detail_place``  legal placement                  ``3_place.odb``
``NAME-timing``        placement report                 ``reports/.../placement_*``
``NAME-cts``           clock tree, repair, report       ``4_cts.odb``
``NAME-global_route``  global route, repair, report     ``5_1_grt.odb``
``NAME-route``         detailed route, fillers          ``5_route.odb``, ``5_route_dr.odb``
``NAME-eco``           threshold swap, M3 landings      ``5_route.odb``
``NAME-finish``        extraction, final report, GDS    ``6_final.odb``, ``6_final.gds``
``NAME-signoff``       ``signoff run`` on the GDS       ``build/signoff_NAME/``
``NAME-check``         floorplan and scan check         (none)
``NAME-image``         picture (KLayout)                ``build/NAME/NAME_placed.png``
``NAME-size``          outline for 53% from synthesis   (none)
``views``              macro views without power        ``build/views/*.lib``
=====================  ===============================  =====================================

A stage reruns when its key changes, whatever the files' dates. The key
(``build/NAME/stamps/STAGE.key``) is a hash of the content of the database that the stage starts
from, of the scripts and views it reads, of the shared Tcl library, and of the values of the flow
variables it reads, taken from the flow's own ``make vars``. ``flow_stamp.py --show`` prints what
went in. A stage whose rerun gives the same database leaves the next one alone: a comment changed
in the port scheduler's ``macros.tcl`` reran the macro step (13 s), which wrote the same database,
and no later stage ran. Note that the
flow reads the RTL in the work tree, so an edit to a partition's RTL reruns it from synthesis, and
the placement summary names the last commit of those files and whether the work tree differed.

Constraints
-----------

The SDC is in ps and fF. ``core_clk`` has a period of 1,119.9 ps in ``func`` and 10 ns in
``shift``, a setup uncertainty of 35 ps and a hold uncertainty of 10 ps. Cells and nets carry 5%
early and late derates, and the register files 10%, because the kit gives them a typical view
only. ``scan_enable`` is held at 0 in ``func`` by case analysis. In ``shift`` it is left free, so that
its tree to every scan flop and clock gate is timed as data against one shift period (see the
Hand-off note, Constraints). Every input,
the clock included, is driven by a ``BUFx4f_ASAP7_75t_R`` (a station's buffer at the top), and
every output drives 4 fF (a station's input and about 20 um of wire).

Every partition input enters a flop and every output leaves one, with a bus station between the
partitions, so each side gets 700 ps of input or output delay in ``func`` and keeps 420 ps inside.
In ``shift`` every port has 2.0 ns. The delays count from the mean clock arrival at the registers
(``at_mean_arrival``), with ``-min 0``. The flow SDC is the ``func`` one without the case analysis,
so that the shift paths (flop to scan input) get hold repair. There ``scan_enable`` has an input
delay of zero, so the flow builds its tree for the functional period, well inside what ``shift``
asks.

Synthesis
---------

Synthesis maps at the slow corner (``CORNER = WC``) with ``ASAP7_USE_VT = LVT RVT``, an empty
``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``. LVT, named first, gives the flops and clock buffers.
SLVT is not offered, which keeps it far below its limit of 25% of cells. ``DFFHQx4`` goes into
``DONT_USE_CELLS`` on make's command line (the platform assigns that variable itself), so every flop
is a ``DFFHQN``. Repair sees the slow and fast corners (``CORNERS = slow fast``) with the macro views
in both.

The macro views in ``build/views/`` are copies of the kit's ``fakeregfile`` Liberty files with every
``internal_power`` and ``leakage_power`` group removed and ``cell_leakage_power`` set to zero. Their
timing is unchanged, which the script verifies line by line. Sign-off adds 2.0 mW per 128x64 and
1.2 mW per 64x64 macro, so the power that each macro counts is exactly that estimate.

Floorplan
---------

Each outline is set for 53% utilization from the synthesized area. Utilization counts standard
cells (scan flops included, tap cells not) over the core less its macros and the channels between
them, which stay free of cells. ``make NAME-size`` derives the outline from the synthesis report:
the cell area plus 0.073 um² for each flop's scan twin, over 0.53, plus the macros and channels.
The port scheduler keeps the plan's shape (96 by 76). The tag engine keeps the outline's height of
166.3 um and takes the width it needs. The core is 1.296 um inside the die on the east and west
sides, for the escapes of the west pins past the macros, and 2.16 um inside it on the south and
north sides, so that the outer rails keep their vias. Macros go on multiples of 0.054 um across
and 2.16 um up from the die origin, which puts their M4 pins on tracks and their edges on rows.

Macro placement follows the plan's macro placement section:

- Port scheduler: one row flush with the south edge of the core, west to east the head pair, the
  tail pair and the next-pointer macro (``*u_head.u_macro``, ``*u_tail.u_macro``, the 64x64). Each
  pair is MY then R0, so its pins face a shared channel of 9.07 um, and the pairs' backs abut. The
  next-pointer macro is MY and faces the logic.
- Tag engine: two columns of four on the west side, both MY, lane p in band p from the south
  (``g_lane[p]``). The outer column is flush with the core's west edge, the inner one stands a
  5.18 um channel further east, and the gaps between bands are equal.

Keep-outs:

- Rows are cut within ``MACRO_ROWS_HALO_X`` of each macro (4.6 um in the port scheduler, 2.7 um in
  the tag engine), which leaves no row in a channel, and 1.0 um above and below.
- A hard placement blockage covers each channel.
- Soft blockages keep cells off the places where logic would crowd the channel mouths: 4 um north
  of each port scheduler channel (2 um wider on each side), the gaps between the tag engine's
  bands west of the inner column, and a 3 um strip in front of the inner column's pins.

Pins are placed by name pattern:

==================  ================================  ==================================
partition           edge                              ports
==================  ================================  ==================================
port scheduler      west, above the macro row (M4)    ``insert_*``, then ``vtime_*``
port scheduler      north, west part (M5)             ``decision_*``
port scheduler      north, east part (M5)             ``credit_*``, ``status_empty``
port scheduler      south, east of the row (M5)       ``rst_n``, ``scan_*``
port scheduler      centre (M6)                       ``core_clk``
tag engine          west, lane p beside band p (M4)   ``event_*``, then ``config_*``
tag engine          east, around mid-height (M4)      ``insert_*`` and ``vtime_*``, lanes 0,
                                                      1, 3, 2 from the south
tag engine          east, mid-height (M6)             ``core_clk``
tag engine          south, east of the columns (M5)   ``rst_n``, ``scan_*``
==================  ================================  ==================================

Lanes 0 and 2 face port schedulers 0 and 2 across channel A, just south and north of the middle
channel's line, and lanes 1 and 3 turn into the middle channel. Both clock pins sit halfway
between two pairs of M6 straps. Signal routing uses M2 to M6.

Power grid
----------

The grid (``flow/common/pdn.tcl``) has rails on M1, doubled on M2 as the kit's grid does, M5
straps (0.12 um, in pairs at a 5.4 um pitch) and M6 straps (0.288 um, in pairs at 5.4 um). The
M6 straps are the partition's supply pins, where the top's M7 lands. Over each macro a macro grid
puts M5 straps at a 2.7 um pitch onto the macros' M4 supply bars and ties them to the M6 straps.
The partition has no strap above M6, so the cut pitches that the kit needs between M6 and M7
(``-cut_pitch``) belong to the top's connections.

The stacks from the M2 rails to the M5 straps leave a landing on M3 of 90 by 34 nm. The design rule
manual takes an edge of 36 nm or less as a tip, and a tip needs 25 nm to the side of another shape
(M3.S.2), while the router keeps the 18 nm of the technology LEF. So a signal wire on the track
beside a stack, 21 nm away, would break the rule. In the routed ECO, ``flow/common/supply_vias.tcl``
grows each landing to 37 nm, so that all its edges are sides. The 3 nm are split between the top and
the bottom so as to leave the most room to the M3 shapes there: 25 nm to a shape over the landing's
width, and 31 nm to a wire end up to 12.5 nm beside it, whose end-of-line keepout in the technology
LEF reaches that far. A landing without that room would stay as it is, with a warning. The grown box
goes into a copy of the stack's via onto M4, named after the design (``port_scheduler_landing0``),
because the router's checker reads a plain supply box on M3 as a wire along M3 with its ends
extended by half its width, and because the top's GDS merges the partitions' via cells by name. The
router's wires stand as they are.

The kit's deck removes every spacing marker on LIG, LISD and M1 to M3 that touches an edge of
another length class, and every S.2 marker on M8 and M9 that touches a long edge. A marker between
two wire ends touches the wires' sides at its corners, and one between two sides touches their ends
where these line up. So the deck reports S.1 only between shapes whose ends are over 36 nm long,
never reports S.2, and misses S.3 to S.5 at every wire end. Our own rules
(``signoff/short_edges.drc``), which every level's sign-off runs over the whole die, sort the edges
by length and measure each class that sign-off judges: S.1 to S.5 on M2 and M3, S.1 and S.3 on M1,
S.1 to S.3 on LIG, S.1, S.2 and S.3-4 on LISD, and S.2 on M8 and M9. ``make test`` holds them to a
layout with one gap 1 nm under each limit and one at it.

Scan
----

After the floorplan every ``DFFHQNxN`` is made again as ``SDFHxN`` under its own name, with its
connections, and its SE pin goes to ``scan_enable`` (odb can't swap masters whose pins differ).
A flop of any other kind stops the flow. Since the pins are placed with the floorplan, the flow
skips its first placement. The stitch step runs one, splits the scan flops by x into
``SCAN_CHAINS`` regions of equal count (four in the tag engine, two in a port scheduler), and
orders each chain north through the west half of its region and back south through the east half,
in rows of 2.16 um. Each chain runs from ``scan_in[i]`` to ``scan_out[i]``, whose tie to ground is
removed. ``SDFH`` has only QN, so every link inverts. The timing-driven placement then starts
afresh with the chains in place.

The top has no chains of its own. Its stitch step (``scan_segments.tcl``) reads each partition's
chain lengths, which the abstract's LEF session traces and writes beside the LEF, and sizes one
segment of the top's flops for each of the twelve chains, so that all twelve hold the same number
of flops within one. The segments are cut by x in the order of the chains' ``scan_out`` pins and
spliced between the partition's ``scan_out`` pin and the top's port. The step stops if a port's
net joins anything but the partition's output, so it must run before any buffer is inserted.

Placement and its report
------------------------

Global placement is timing-driven and routability-driven at a target density of 0.60. Port
buffers, ``repair_design`` and legal placement follow. No ``repair_timing`` runs at this stage.
The report reads the ``func`` sign-off SDC at the slow corner alone (SS, 0.63 V, 100 C), estimates
parasitics from the placement, and gives WNS, TNS, the hold slack with ideal clocks, the 30 worst
endpoints with their start, end, logic levels and delay, and the worst path of each class (inputs
to registers, registers to registers, registers to outputs) in ``placement_paths.rpt``, full
reports of the ten worst paths, ``check_setup``, cell and flop counts, the SLVT share, cell area
and utilization. The summary also names the RTL commit that synthesis read. The target at this
stage is a WNS no worse than -56 ps.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` from ``BUFx12f_ASAP7_75t_L`` alone, with clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``) in place of the platform's 51 ohm/um. The tree
builder finds every clock gate's branch by itself and builds a tree under each (9 in the port
scheduler, 36 in the tag engine), so no net list is passed to it. The stage reports count the
gates whose output drives a register with no buffer between, and none does.

Before the tree (``cts_before.tcl``) the register files' clock pins are taken off the clock net,
or the tree builder would put them on a shallow tree of their own, clocked well ahead of the
flops. After the tree (``cts_after.tcl``), with the clock propagated:

- Each register file gets a ``BUFx12f`` of its own at its clock pins, since its two clock pins
  load 50 fF. The buffer is fed from the net that feeds the leaf buffer nearest the pins, and it
  moves one net up the tree at a time while the macros' clock arrives more than 10 ps after the
  registers' mean at SS.
- The tree builder delays the ungated registers by a chain of buffers at their root, to meet the
  branches behind the clock gates, and it overshoots, the more so once the macro buffers load
  that tree. Those delay buffers are taken out one at a time while the ungated registers arrive
  more than 8 ps after the gated ones. In the tag engine three came out, and its skew at SS fell
  from about 57 to 39 ps.
- Both partitions are built to one insertion delay, the longer tree's. The shorter one gets
  ``BUFx4f`` at its root until its mean arrival at SS is within 10 ps of ``CLOCK_TARGET_PS``.
  The figure comes from the tree's own session, with the flow SDC, whose clock pin has no
  driving cell. The stage reports read the sign-off SDC, which drives the clock pin with a
  ``BUFx4f``, and count from the inputs of the first buffers, so that the station buffer's delay
  into the pin's load (2 ps in the port scheduler, 15 to 20 ps in the tag engine) is left out.

The flow SDC is then read again with ``::clock_tree_built`` set, so that the port delays count from
the mean clock arrival (``REPAIR_SDC_FILE``, since ``SDC_FILE`` is unset in this stage), and
``repair_timing`` mends setup and hold at the slow and fast corners, followed by legal
placement. The hold margin is 15 ps (``HOLD_SLACK_MARGIN``). The setup margin is 25 ps
(``REPAIR_SETUP_MARGIN``), because the global router's estimate reads setup about 25 ps better
than extraction after detailed routing. The floorplan stage reads ``SETUP_SLACK_MARGIN`` too, so
that variable is set from ``REPAIR_SETUP_MARGIN`` inside the tree's session and again before
global routing, and the placement keeps its key.

The tag engine's tree is the longer one, so the port scheduler carries ``CLOCK_TARGET_PS = 216``
and two ``BUFx4f`` at its root. On the final databases, with extracted parasitics and counted from
the first buffers' inputs, the two partitions arrive within 5 ps of each other at SS and 1 ps at
FF:

==============  ==========  ===============  ========  ==========  ===============  ========
partition       SS mean ps  SS least, most   SS skew   FF mean ps  FF least, most   FF skew
==============  ==========  ===============  ========  ==========  ===============  ========
port scheduler  204.9       199.2, 220.8     21.6      119.9       113.8, 135.2     21.4
tag engine      200.7       190.1, 230.9     40.7      119.0       111.3, 137.8     26.5
==============  ==========  ===============  ========  ==========  ===============  ========

The macros' clock pins arrive at 188.7 to 197.5 ps at SS in the port scheduler and at 151.6 to
165.3 ps in the tag engine, whose macro buffers sit three nets up the tree, so its macros are
clocked up to 50 ps before its registers' mean. Early is the safe side for the macros' 50 ps hold.

Routing
-------

Global routing uses M2 to M6 (clocks M4 to M6) with the platform's layer adjustment of 0.25, then
repairs the design and the timing again with the router's parasitics and the same margins. Its
parasitics are written per corner (``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``) for the stage
report, since the routes live only in that session. Detailed routing starts only when global
routing ends with no overflow and setup and hold met at both corners. It runs up to 64 iterations
and is followed by plain fillers (``FILLER`` and ``FILLERxp5`` in both thresholds). Decap cells
are left out because their M1 shapes can break spacing to wires that are already routed.

Routed ECO
----------

The router's database is kept as ``5_route_dr.odb``, and the ECO stage (``route_eco.tcl``) starts
from it, so that it can run again without routing again. It extracts the layout with OpenRCX, times
it at SS and FF with the ``func`` sign-off SDC, and moves every RVT cell on a path at SS that holds
by less than ``ECO_SETUP_TARGET_PS`` (10 ps) to its LVT twin, in rounds, until no such path is left
(eight rounds at most). An LVT cell has the RVT cell's footprint and pins, so the wires stand as
they are and only the GDS is new. The cells it moved are listed in ``results/.../route_eco.txt``,
and a second session, which does not extract, swaps them on the router's database
(``route_eco_apply.tcl``): extraction takes the wires' patches off a database, so the timing
session's database is never written. A swap that takes the worst hold slack at FF below
``ECO_HOLD_FLOOR_PS`` (8 ps), or below its value before the stage where that is lower, is undone
at once, and the cell is not tried again. The stage fails when setup at SS is still negative
afterwards. With nothing to swap, it copies the router's database unchanged, so the final stage's
key stays as it was. On run ps13 its extraction read setup and hold as sign-off did (-1.3 ps and
+12.3 ps), and twelve cells of the one endpoint under 10 ps took setup to +21.5 ps; on run te16 it
swapped nothing (+31.6 ps). The setup check was seen to fail on a bad input, on ps13's routed
database in a scratch folder: with the clock period cut to 1,000 ps, eight rounds swapped 1,330
cells, setup stayed at -31.6 ps and the stage stopped (FLW-0084).

The top runs the same stage after its own ECO (Clock note, Trim on the extraction), on the routed
and filled database. That ECO routes every signal net again after its repair, which saw the nets
it made on placement estimates only. In run top25b the net from ``core_rst_n``'s logic to the
credit inputs was routed round the tag engine (252 um of wire, twice the estimate), and the path
went from +72.2 ps on the estimate to -9.6 ps at SS. On that database the stage swapped nine of
its cells and held the two hold buffers on ``core_rst_n`` back, whose swap had taken hold at FF
from +5.5 to +3.3 ps: setup +29.7 ps at SS, hold +5.5 ps at FF.

Finish
------

There is no metal fill. The final report extracts the layout with OpenRCX, writes
``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.spef``, and runs the flow's drop
analysis on both rails. KLayout streams ``6_final.gds`` with the register files left empty
(``GDS_ALLOW_EMPTY = fake.*``), since the kit has no layout for them. M7 to M9 are not used in
the partitions, so the final report needs no ``set_layer_rc`` of its own.

Stage reports
-------------

``flow/common/report_stage.tcl`` reads a stage's database in a session of its own with the slow
and the fast corner, the ``func`` sign-off SDC with the tree built, and the stage's parasitics:
placement estimates with clock wires on M5 after the tree, the global router's estimate after
global routing, and extraction (read once per corner) at the end. It writes
``reports/.../STAGE_summary.txt``, the 20 worst endpoints of each corner and check in
``STAGE_paths.rpt``, and the five worst setup paths at SS and hold paths at FF in full. The
summary gives:

- setup and hold WNS and TNS at SS and FF
- the clock arrival at every register (mean, least, most and their spread) and the range at the
  macros' clock pins, at SS and FF, midway between early and late, counted from the inputs of the
  buffers on the clock pin's net, whose own arrival is given too
- clock gates without a tree, the global router's overflow and the detailed router's violations
- cells and cell area without taps and fillers, hold buffers (``hold*``) and their share of the
  cell area, clock cells, the SLVT share and utilization

Floorplan check
---------------

``make NAME-check`` runs ``scripts/check_floorplan.py`` in OpenROAD's Python on the floorplan and
placed databases and the flow's variables. It prints one line per check and exits 1 on any miss,
or when an input is missing. It holds the partition to:

- routing layers M2 to M6 in the settings and no pin above M6, supply pins on M6
- ``DFFHQx4`` in ``DONT_USE_CELLS``
- utilization at the floorplan 53% within 2 points
- macros fixed, in R0 or MY, not overlapping, their pins facing a channel or logic (at least 4 um
  clear in front of them) and no channel between macros wider than 12 um
- a hard blockage over every channel, soft blockages present, and no cell in a hard blockage
- every port on its edge, the clock pin where the plan puts it, and the tag engine's west pins
  beside their lane's band
- every flop a scan flop with SE on ``scan_enable``, the level's chains from ``scan_in[i]`` to
  ``scan_out[i]`` through buffers and inverters, holding every scan flop once and within 10% of
  each other in length
- SLVT at most 25% of cells

The check was seen to fail once on damaged inputs in ``build/port_scheduler/damaged/``: the
flow's variables with ``MAX_ROUTING_LAYER`` set to M7, and the placed database with the
next-pointer macro turned to R180 and unfixed. It reported three misses (routing layers,
orientation, fixed status) and exited with 1. The run records keep the commands and output.

Early sign-off check
--------------------

``signoff run signoff/NAME.toml --early`` should name the placed database
``build/NAME/results/asap7/NAME/base/3_place.odb``, which holds the stitched scan chains, with the
modes ``func`` (``constraints/NAME.func.sdc``) and ``shift`` (``constraints/NAME.shift.sdc``). The
flow SDC is for the flow only. The configuration's ``[[timing.port]]`` entries must give the SDC's port driver and
load (``driver = "BUFx4f_ASAP7_75t_R"``, ``load_ff = 4``), or the check ``sdc`` fails on them. With
those two keys added, an early run on each partition's placed database passed lock, placement
(taps), constrained, exceptions and sdc, for SIGNOFF PARTIAL.

Continuous integration
----------------------

CI runs ``.ci/run`` on a clean checkout. Its steps run in three groups side by side, each pinned
with ``taskset`` to cores of its own. A group never runs more threads than it has cores, so at
most 15 threads run at once. The flows keep the cores and thread counts that the ``Makefile`` gives
them, and each ``signoff run`` gets ``-j`` equal to its group's cores.

=====  =======  ===================================================================================
cores  threads  steps, in order
=====  =======  ===================================================================================
0-3    4        port scheduler through placement (``make port_scheduler-timing``), its floorplan
                and scan check, its early run, the top's ``lock,design,bench,coverage``, and the
                tag engine's early run on its netlist
4-11   8        tag engine synthesis, tag engine through legal placement, the tag engine's four
                abstract views side by side (``make -j4 abstracts-tag_engine``), top synthesis
                (``make packet_scheduler-synth``), the top's early run on its netlist
12-14  3        ``make test``, the top's mutants (``--only mutants``), then the port scheduler's
                abstract views once its placement is checked (``make -j3 abstracts-port_scheduler``),
                and ``lock,design,bench`` of both partitions
=====  =======  ===================================================================================

The top's synthesis binds the partitions to the Liberty views of their abstracts, and the
abstracts are written from the placed partitions. Its make is therefore started only when the tag
engine's placement and the port scheduler's views have ended. The view sessions take the build
folders' locks shared, since each only reads the partition's database and writes files of its
own, so make -j runs them side by side; the flow's stages take the locks alone. Written side by
side, the views are byte-identical to those written one after another (both partitions compared
on a CI build folder). Started earlier, it would run a partition's stages itself, in the build
folder where another make is running them, because the lock on ``build/NAME/.lock`` only makes
the two take turns. The macro views are written once before the groups start, since every make
writes them when they differ. Each early run waits for the database or netlist that it reads. A
step whose input step failed is not run and counts as failed. Every signoff run has its own
``--out`` folder under ``build/ci/``.

Each step writes its output to ``build/ci/NAME.log``. When it ends, CI prints its verdict and time
with the signoff run's verdict lines, or with the last 30 lines of any other log, in one piece.
The log closes with the steps in order of start and the line ``CI: N passed, M failed, K without
a result``, and the script exits 1 when any step failed or never reported, as when a group's shell
died.

The mutants are the longest chain. They take one proof and one bench run after another, and used
141% of a core on average when timed alone, so they start at once on cores of their own, apart
from the rest of the top's function checks. The figures below are the ones measured for each
step. Those timed on cores 12 to 14 ran while other jobs shared those cores, so they are upper
bounds.

==================================================  =========  ==================================
step                                                minutes    source
==================================================  =========  ==================================
port scheduler synthesis                            1.2        stage logs, release 1.0
port scheduler floorplan to legal placement         4.8-6.1    stage stamps of a later run,
                                                               release 1.0 stage logs
placement report, floorplan check                   0.5        a stage report session (21 s),
                                                               the check timed alone (4 s)
port scheduler early run                            1.1        timed, ``-j 3``
top ``lock,design,bench,coverage``                  0.9        timed, ``-j 3``
tag engine early run                                1.0        timed, ``-j 3``
partitions ``lock,design,bench``                    1.2        timed, ``-j 3`` (36 s and 38 s)
tag engine synthesis                                1.7        stage logs, release 1.0
tag engine floorplan to legal placement             6.6-8.4    stage stamps of a later run,
                                                               release 1.0 stage logs
abstracts                                           2.1        file times, release 1.0
top synthesis                                       0.5        stage logs, release 1.0
top early run                                       0.8        timed, ``-j 3``
``make test``                                       0.1        timed
top mutants                                         20.4       timed, ``-j 3``
==================================================  =========  ==================================

With these figures the first group ends after about 11 to 12 minutes and the second after about
12 to 14, while the mutants take up to 20.5 minutes. CI therefore takes as long as the mutants,
about 20 minutes or less, against 32 minutes when every step ran after the one before.

Measured: ``.ci/run`` on a clean clone of commit 85649b3 with an empty ``HOME``, on the idle
machine, passed all 14 steps in 709 s (11.8 minutes). The mutants took 679 s from second 6, the
port scheduler's flow through placement 433 s, the tag engine's synthesis and placement 112 and
472 s, and the top's abstracts and synthesis 107 s, so the mutants and the chain of the second
group end within 30 s of each other.

The machine that CI now runs on is slower: the same steps of commit 50456d3 passed in 1,295 s
(21.6 minutes), the tag engine's synthesis taking 199 s and its placement 895 s (against 112 and
472 s). The chain of the second group then set CI's time, and writing the views as above took
about 70 s off it. ``.ci/run`` on a clean clone of commit a16dcc5 with an empty ``HOME`` passed all
15 steps in 1,137 s (19.0 minutes): tag engine synthesis 174 s, its placement 848 s, the top's
views and synthesis 87 s and its early run 28 s, while the first group ended at 1,110 s and the
mutants at 749 s.

The repairs after release 1.1 lengthened the bench (about 85 s a run against 53 s), and the
partitions' benches moved to cores 12 to 14, after the mutants and the port scheduler's views.
``.ci/run`` on a clean clone of commit a0dd359 with an empty ``HOME`` passed all 15 steps in
1,177 s (19.6 minutes) while a sign-off run used cores 0 to 7 beside it: the tag engine's
synthesis and placement 194 and 874 s, the mutants 819 s, the partitions' benches 87 and 90 s, and
the top's early run ended the chain at 1,177 s.

Sign-off and hand-off
---------------------

``make signoff`` rebuilds every level to GDS, signs off each one and runs the project's own
checks (Project checks). It takes hours and runs outside CI. It starts three makes in turn:

- ``port_scheduler-finish`` and ``tag_engine-finish``, side by side (``-j2``)
- ``packet_scheduler-finish``, which writes the abstracts first
- with ``-k``, ``signoff run signoff/NAME.toml -j 4 --out build/signoff/NAME`` for the port
  scheduler, the tag engine and the top, then ``make own-checks``

The top gets a make of its own because the abstracts choose their source database when the
Makefile is read. A single make started on a clean checkout would take the placed partitions for
the abstracts. The third make uses ``-k`` so that a sign-off miss still lets the other levels and
the own checks run. A run that ends ``SIGNOFF OPEN`` (every miss on the pending list) exits 0, and
a ``FAIL`` or ``ERROR`` exits non-zero. ``make signoff`` fails when a flow stage, a sign-off run or
an own check fails. Flat timing reads the netlists and SPEFs of these runs from
``build/signoff/NAME/``.

``make handoff`` writes the package for chip integration to ``build/handoff/`` (``HANDOFF_DIR``)
and names the run of each level in its manifest (``HANDOFF_RUNS``). It starts no flow stage and
no sign-off run. It first checks its inputs and names the target to run for each that is missing or
stale: the final databases, the sign-off runs on them, the partitions' views of their final
databases and flat timing on the sign-off netlists. The package, its check and its manifest are
described in the Hand-off note. The top's LEF and Liberty views come from the script that writes
the partitions' abstracts, each view in a session of its own, from the flow SDC without its
``set_driving_cell``, since ``write_timing_model`` would count the driver into every arc.

``make signoff`` has run as a whole from a clean checkout for release 1.0, and ``make handoff``
after it (run record "Release 1.0"). The package check has failed on a GDS without a port
scheduler and on a LEF with a pin dropped.
