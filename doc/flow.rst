Partition flow
==============

The two hardened partitions, ``port_scheduler`` (placed four times at the top) and ``tag_engine``,
are built with the OpenROAD flow scripts of the installed flow in ASAP7, from the RTL through
global placement with timing. The root ``Makefile`` drives the flow one stage at a time, saves a
database after each stage and restarts from the first stage whose inputs changed. The top level
adds its own targets through ``flow/packet_scheduler/rules.mk``.

Files
-----

======================================  ==============================================================
file                                    contents
======================================  ==============================================================
``Makefile``                            stages, keys, targets
``flow/common/config.mk``               settings shared by both partitions, by stage
``flow/common/procs.tcl``               procs for repeated work: finding macros and ports, placing
                                        macros and blockages, pin groups, snapping to the grids
``flow/common/scan_swap.tcl``           scan flops after the floorplan
``flow/common/scan_stitch.tcl``         first placement and the two scan chains
``flow/common/pdn.tcl``                 power grid of both partitions
``flow/common/report_placement.tcl``    timing, cells and area after placement
``flow/NAME/config.mk``                 a partition's sources, outline, pins, macros
``flow/NAME/pins.tcl``                  pin placement
``flow/NAME/macros.tcl``                macro placement and keep-outs
``constraints/NAME.func.sdc``           functional mode (sign-off)
``constraints/NAME.shift.sdc``          scan shift mode (sign-off)
``constraints/NAME.flow.sdc``           what the flow reads: functional, ``scan_enable`` free
``scripts/macro_views.py``              macro Liberty views without power
``scripts/flow_stamp.py``               content key of a stage
``scripts/partition_size.py``           outline from the synthesis report
``scripts/check_floorplan.py``          floorplan and scan check of a placed partition
``scripts/layout_image.py``             picture of a placed partition (KLayout)
======================================  ==============================================================

Running it
----------

``make NAME-STAGE`` runs a partition up to that stage, ``make NAME`` up to the placement
report. Both partitions may run side by side (``make -j2 partitions``). Each run uses
``NUM_CORES=4`` and is pinned with ``taskset`` to cores 0 to 3 (port scheduler) or 4 to 7 (tag
engine), and a lock per partition keeps a second make out of a build folder in use. Builds go to
``build/port_scheduler/``, ``build/tag_engine/`` and ``build/views/``.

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
only. ``scan_enable`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis. Every input,
the clock included, is driven by a ``BUFx4f_ASAP7_75t_R`` (a station's buffer at the top), and
every output drives 4 fF (a station's input and about 20 um of wire).

Every partition input enters a flop and every output leaves one, with a bus station between the
partitions, so each side gets 700 ps of input or output delay in ``func`` and keeps 420 ps inside.
In ``shift`` every port has 2.0 ns. The delays count from the mean clock arrival at the registers
(``at_mean_arrival``), with ``-min 0``. The flow SDC is the ``func`` one without the case analysis,
so that the shift paths (flop to scan input) get hold repair. There ``scan_enable`` has an input
delay of zero, since sign-off holds it constant in both modes.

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

Scan
----

After the floorplan every ``DFFHQNxN`` is made again as ``SDFHxN`` under its own name, with its
connections, and its SE pin goes to ``scan_enable`` (odb can't swap masters whose pins differ).
A flop of any other kind stops the flow. Since the pins are placed with the floorplan, the flow
skips its first placement. The stitch step runs one, splits the scan flops at the median x into
two chains of equal length, and orders each chain north through the west half of its region and
back south through the east half, in rows of 2.16 um. Each chain runs from ``scan_in[i]`` to
``scan_out[i]``, whose tie to ground is removed. ``SDFH`` has only QN, so every link inverts. The
timing-driven placement then starts afresh with the chains in place.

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
- every flop a scan flop with SE on ``scan_enable``, two chains from ``scan_in[i]`` to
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
