Floorplan note
==============

The top level ``packet_scheduler`` holds five hardened partitions and the logic between them.
The tag engine stands as a tall strip next to the west edge, and the four port schedulers form a
2 x 2 array east of it. The top's own cells (edge stations, event steering, configuration decode,
decision FIFOs, credit stations and bus stations) sit in a strip along the west edge, in the
channels between the partitions and in a narrow strip along the east edge. The partitions enter
the top as abstracts: a LEF and a Liberty view per corner, written from each partition's newest
database, routed once its flow has routed it.

This note gives the coordinates that the scripts in ``flow/packet_scheduler`` produce and derives
the sizes behind them. All figures are in um unless stated, with the origin at the southwest
corner of the die.


Outline
-------

The specification asks for a rectangle of about 1.6:1, and the top's limits hold the die to 1.57
to 1.63:1 and at most 62,000 um². The outline follows from the partitions' outlines and the
channels between them, so the partitions are shaped for it: each one's height is fixed by the
outline, and ``make NAME-size`` gives the width that its cells need at 53% at that height
(``scripts/partition_size.py``, on a grid of 0.432 across and 2.16 up).

==================  ==================  ==================  =====================================
partition           outline             release 1.0         note
==================  ==================  ==================  =====================================
``tag_engine``      76.896 x 172.800    79.920 x 166.320    four lanes, eight 128x64 macros in
                                                            two columns, bands 11.36 apart
``port_scheduler``  103.248 x 88.560    105.408 x 86.400    placed four times, five macros in
                                                            one row of 59.9 x 33.6
==================  ==================  ==================  =====================================

Across, the west strip, the tag engine, a channel, two port schedulers with a channel between
them and the east strip add up to 14.064 + 76.896 + 6.000 + 103.248 + 3.984 + 103.248 + 8.352 =
315.792. Up, the array is 3.456 + 88.560 + 11.976 + 88.560 + 3.468 = 196.020, and the tag engine,
centred on the middle channel, leaves 11.520 under it and 11.700 over it. The die is therefore
315.792 x 196.020 (1.611:1, 61,902 um²), with the core 1.08 inside it on every side, on whole
sites (0.054) and rows (0.27). Release 1.0 was 323.136 x 190.080 (1.700:1), because its tag
engine was a wider, shorter strip and the port schedulers were wider than tall.

The height sets the tag engine. Centred on the middle channel, it must leave at most 12 under
and over it, so it is at least 2 x 88.560 + 11.976 + 3.456 + 3.468 - 24 = 172.0 tall, and 172.8
is the next step of the grid. The port schedulers' height of 88.560 then gives the die's height,
and their width at 53% gives its width. The area limit allows no taller die at this width: one
row grid step more (196.29) would give 61,987 um², within 13 um² of the limit.


Partitions
----------

``flow/packet_scheduler/partitions.tcl`` finds each partition by instance name, places it from
the channel widths with ``place_macro`` and fixes it. The placer snaps each partition so that its
pins sit on the top's tracks, which moves it by up to 0.048, so the script reads the outlines back
and fails if a partition leaves the die or a plain channel is wider than 12. The north row is
placed from a middle channel of 11.952, and its snap of 0.024 north gives 11.976 (review case O1).

======================  ===========  ==================  ======================================
instance                orientation  lower left          role
======================  ===========  ==================  ======================================
``u_tag_engine``        R0           14.064, 11.520      lanes 0 to 3 from south to north
``u_port_scheduler_0``  R0           96.960, 3.456       southwest, macro row on the south edge
``u_port_scheduler_1``  R0           204.192, 3.456      southeast
``u_port_scheduler_2``  MX           96.960, 103.992     northwest, macro row on the north edge
``u_port_scheduler_3``  MX           204.192, 103.992    northeast
======================  ===========  ==================  ======================================

The north row is mirrored about the x axis, so every port scheduler has its macro row on the
outer edge and its logic and bus pins toward the middle channel. The abstract LEF allows this
(``SYMMETRY X Y``). It obstructs M1 to M6 over the whole outline, so the top crosses a partition
on M7 only. The writer obstructs only the extent of the partition's shapes, which left the port
scheduler's east margin open to the top's grid, so make widens every obstruction to the outline,
less the partition's signal pins on their own layer. The clock pin in the middle of each port
scheduler is reached from M7 through its hole in the M6 obstruction (Clock note).


Channels
--------

==================  ======  ==================================================================
channel             width   use
==================  ======  ==================================================================
west strip          14.064  edge logic of the four ports, lane stations (a placement strip at
                            the outline, not a channel)
south channel       11.520  clock lead on M6, reset and scan pins, decisions of ports 0 and 1
                            around the tag engine
north strip         11.700  decisions of ports 2 and 3 around the tag engine
tag channel         6.000   lane 0 and lane 2 buses, decision buses between the middle channel
                            and the south channel or north strip, their stations
column channel      3.984   lane 1 and lane 3 buses into the west edges of port schedulers 1
                            and 3, clock lead on M7 up to the root
middle channel      11.976  H-tree bar, lane 1 and lane 3 stations, credit stations of ports 0
                            and 2, the port schedulers' bus pins
south of the array  3.456   top grid, clock lead on M6, the south row's reset and scan pins
north of the array  3.468   top grid, the north row's reset and scan pins (review case O4)
east strip          8.352   credit pins and credit input registers
==================  ======  ==================================================================

The top has no horizontal signal layer above a partition (M7 is vertical, M8 and M9 carry power),
so no top signal crosses the tag engine sideways. Decisions reach the west strip around it. Rows
end 1.0 from a partition's side and 1.08 from its top or bottom (``MACRO_ROWS_HALO_X`` and
``_Y``), which leaves 7,646 um² of rows. The top's own cells take 1,735 um² after placement and the
tap cells 163 um², 25% of the rows. The west strip is full, so part of the edge logic spreads into
the south channel and the north strip.


Bus stations
------------

Every bus between two partitions, or between a partition and the edge logic, passes one station.
``flow/packet_scheduler/stations.tcl`` finds the station flops by instance name
(``g_port[p].u_<bus>_station``) and places the stations of one link (both directions between the
same two ends) together:

- The ends are the partition pins and top ports that the link joins, and the target is the
  midpoint of their centres.
- The box holds the flops at 40% density, at least 3 x 3. It goes to the point of a channel
  nearest the target, squeezed to the channel's width where needed, and clear of the boxes placed
  before it.
- The flops take free sites in the box's rows, nearest its centre row first, and are fixed there
  for both global placements. Before legalization they are released (``release.tcl``), since
  repair may have upsized one in place. A few then move out of their box, by 1.33 at most.

Boxes as placed (x1, y1, x2, y2):

====  =============================  ================  ===============================
port  link                           channel           box
====  =============================  ================  ===============================
0     lane and lane status           west strip        3.4, 18.7, 10.8, 26.0
0     insert and virtual time        tag channel       92.0, 69.1, 96.0, 76.8
0     decision and free entry        tag channel       92.0, 62.7, 96.0, 66.8
0     credit and credit ready        middle channel    241.3, 93.1, 244.3, 96.1
1     lane and lane status           west strip        3.4, 64.8, 10.8, 72.1
1     insert and virtual time        middle channel    144.8, 93.1, 150.4, 98.7
1     decision and free entry        middle channel    122.8, 93.1, 126.9, 97.1
1     credit ready                   middle channel    295.0, 93.1, 298.0, 96.1
2     lane and lane status           west strip        3.4, 106.1, 10.8, 113.4
2     insert and virtual time        tag channel       92.0, 118.8, 96.0, 126.6
2     decision and free entry        tag channel       92.0, 114.2, 96.0, 118.3
2     credit and credit ready        middle channel    241.3, 99.9, 244.3, 102.9
3     lane and lane status           west strip        3.4, 152.2, 10.8, 159.5
3     insert and virtual time        middle channel    138.8, 97.3, 144.4, 102.9
3     decision and free entry        tag channel       92.0, 142.3, 96.0, 146.4
3     credit and credit ready        east strip        308.4, 136.5, 311.4, 139.5
====  =============================  ================  ===============================

Decision output registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The same script fixes the registers of each decision output that ``decision<p>_ready`` moves in a
box at the port's pins, between ``decision<p>_valid`` and ``decision<p>_ready`` in the west strip:
the pin register (``decision_valid``, ``decision_data``), ``decision_free``, ``decision_sent``,
the FIFO's read and write pointers and count, and the response flags (``response_full``,
``response_turn``), 31 flops a port. The ready input arrives 450 ps into the cycle, and each of
these registers takes it through the output select, push or pop. The gates between
``decision<p>_ready`` and these registers (104 to 109 a port, found by tracing the ready net
forward to the first registers) stand in the same box; the script stops if the trace reaches any
register or partition outside it. The FIFO's 120 entry flops and the response word stay with the
placer, near the decision station that writes them; the pointers reach them in a whole cycle, and
the FIFO's head comes back to the box in a whole cycle too. ``release.tcl`` releases every fixed
cell but the partitions before legalization.

Left to the placer, the pointers stood between the pins and the station, and in run top21 port 2's
write pointer stood in the tag channel, 80 um from the ready logic, and missed setup by 3.3 ps
after routing. With the pointers at the pins the longest path through them is the read: the read
pointer selects the FIFO's head near the station and the head comes back to the pin register (port
1's, +20.8 ps at global routing in run top22, a path of a whole cycle).

With only the registers in the box, the placer put port 2's output select beside the FIFO's
entries in the tag channel, so that the ready input crossed round the tag engine to it and the
selected data came back the same way. After routing, five of port 2's ``decision_data`` bits missed
setup at SS, the worst by 35.4 ps (run top24, whose routed ECO repaired the path from -43.6 ps).

Synthesis merges a station with an equal register. The credit station of port 1 became the
credit counter's input register (``g_port[1].u_config_decode.credit_counted``), and the placer
puts it between the credit input and both its loads. The six reset copies (``reset_top_n``,
``reset_tag_engine_n``, ``reset_scheduler_n``) became one register that drives every partition's
``rst_n``. Both need a keep attribute in the RTL if the plan's structure is to hold.


Pins
----

- West edge, M4: each port takes a quarter of the edge (49.005), port 0 at the south end, in the
  queue manager's order: ``event<p>_valid``, ``event<p>_data[31:0]`` (bit 31 first),
  ``event<p>_ready``, ``decision<p>_valid``, ``decision<p>_data[15:0]``, ``decision<p>_ready``.
  The 52 pins stand 0.768 apart (16 M4 tracks) and span 39.2, centred in the quarter.
- East edge, M4: ``credit<p>_valid`` and ``credit<p>_ready``, 0.768 apart, at the middle of
  quarter p.
- South edge, M5: ``core_clk`` westmost at x = 1.212, then ``core_rst_n`` and ``scan_enable``,
  0.96 apart.
- South edge, M5: every chain directly below its partition's own scan pins. The tag engine's
  chains 0 to 3 leave at x = 63.3 to 64.0. Port scheduler p's chains are ``scan_in[4 + 2p + j]``
  and ``scan_out[4 + 2p + j]``, at x = 169.5 to 169.7 under the west column and 276.7 to 277.0
  under the east column, the north row's 0.96 further east. With every chain in the southwest
  corner, the scan input of port scheduler 3 took 470 ps of wire and buffers after its 450 ps
  port budget in ``func`` (setup -124 ps at global routing, run top12).

Every pin is 0.192 long and on a track. ``pins.tcl`` runs with the floorplan, so the flow skips
its own pin placement.


Power grid
----------

The partitions bring their grids up to M6 pins (straps of 0.288 at a 5.4 pitch per net). The top
lands M7 straps on them and carries an M8 and M9 mesh above, whose M9 straps are the top's supply
pins. In the strips and channels the top has its own rails and M5 and M6 straps.

=====  =========  ==============  =========================  ======================================
layer  width      pitch per net   share of the layer         role
=====  =========  ==============  =========================  ======================================
M1     0.018      0.54            rails                      standard cell rails
M2     0.018      0.54            rails                      rails doubled, as the kit's grid does
M5     0.12       5.4             4.4%                       straps in the strips and channels
M6     0.288      5.4             10.7%                      straps in the strips and channels
M7     0.544      10.8            10.1%                      over everything, onto the M6 pins
M8     1.6        10.8            29.6%                      mesh
M9     1.6        50.4            6.3%                       mesh and supply pins
=====  =========  ==============  =========================  ======================================

VDD and VSS alternate at half the pitch per net on M7, M8 and M9. The M9 pitch matches a bump
array of 50.4 per rail, so each bump lands on a strap. M8 runs at the M7 pitch: at twice that
pitch the mesh between the bump columns held most of the static drop, 2.41% on VDD at the tag
engine's centre (run top16), and at 10.8 um the drop is 1.58% (run top18). M7 gives up a tenth of its tracks, which
the top can spare because its signals use M7 only for long vertical runs and the clock's drops.

The vias follow the closing notes of the sign-off tool. The V6 arrays between M6 and M7, both in the
channels and on the partitions' pins, use a cut pitch of 0.078, because the default arrays stand 34
nm apart against a 45 nm rule. The V8 arrays between M8 and M9 use 0.114. The platform gives M8 and
M9 no resistance, so ``layer_rc.tcl`` sets 8.4e-3 and 8.9e-3 ohm/um for the drop analysis and before
the final report. After the grid, ``grid_vias.tcl`` renames the top's grid vias
(``packet_scheduler_VIA56_3_2_66_58`` for ``VIA56_3_2_66_58``). The GDS merge joins cells by name,
and the port scheduler's grid has a via of that name whose M6 enclosure is 246 nm tall against the
top's 194 nm. Under a shared name every such via of the top would take the taller enclosure too,
which stands 26 nm out of an M6 strap where the via sits off the strap's centre, and M6 may not bend
(M6.AUX.3). ``grid_check.tcl`` then runs ``check_power_grid`` on both nets and stops the flow on any
unconnected shape or pin, the partitions' M6 pins included. The stacks' M3 landings grow in the
routed ECO, as in the partitions (Partition flow note, Power grid).

``make packet_scheduler-drop`` estimates the static drop at placement, at the slow corner with
the default activity, fed over the M9 straps. The abstracts carry no power, so only the top's own
cells draw current (8.9 mW). The worst drop is 8.9 mV (1.42%) on VDD and 5.0 mV (0.79%) on VSS, at
the dense edge logic in the west strip, against the top's share of 2%. The partitions' current
passes the same M7 to M9 mesh, so the grid must be checked with their power, and probably made
denser on M8 and M9, before it is frozen (estimate).


Clock
-----

The H-tree, its taps and the sixth branch for the top's own flops are described in the Clock
note. The floorplan gives them these places:

- Lead: from ``core_clk`` at 1.212, 0.096 east along the south edge on M6 (under the tag engine,
  then in the 3.456 gap under port schedulers 0 and 1) to the column channel at x = 202.2, then
  north on M7 to the root. That is 201.0 + 96.7 = 297.7.
- Root: 202.2, 97.9, the centre of the array, where the column channel meets the middle channel.
- H: the bar runs along the middle channel on M6, 53.6 to each column's centre (148.6 and
  255.8), and M7 drops of 50.9 and 51.1 reach each port scheduler's clock pin.
- The tag engine's arm leaves the bar beside the west bar buffer and runs 55.9 west along the
  middle channel to the tag engine's east-edge pin at 90.7, 98.3.

The mirrored port schedulers' pins lie as far above the bar as the others lie below it, so the
four drops are equal within 0.3. The longest wire from the pin to a tap is 297.7 + 55.6 + 55.9 =
409.2, against 411.9 in release 1.0.

Flow
----

===========================================  ===============================================
file                                         contents
===========================================  ===============================================
``flow/packet_scheduler/config.mk``          sources, abstracts, outline, hooks, by stage
``flow/packet_scheduler/rules.mk``           make targets, included by the root Makefile
``flow/packet_scheduler/abstract.tcl``       one partition view per session (LEF or a corner)
``flow/packet_scheduler/pins.tcl``           pin placement
``flow/packet_scheduler/partitions.tcl``     partition placement and channel checks
``flow/packet_scheduler/stations.tcl``       station and decision register placement
``flow/packet_scheduler/release.tcl``        stations and decision registers released
                                             before legalization
``flow/packet_scheduler/pdn.tcl``            power grid
``flow/packet_scheduler/grid_vias.tcl``      the grid's vias renamed, after the grid
``flow/packet_scheduler/grid_check.tcl``     supply connectivity, after the grid
``flow/packet_scheduler/drop.tcl``           static drop estimate at placement
``flow/packet_scheduler/htree.tcl``          the H-tree and the sixth branch's roots, before
                                             the tree builder
``flow/packet_scheduler/clock_balance.tcl``  clock gates and the sixth branch balanced, port
                                             budgets, repair, after the tree builder
``flow/packet_scheduler/clock_layers.tcl``   clock layers, drops taken off for global routing
``flow/packet_scheduler/clock_guides.tcl``   drops joined again with guides of their own
``flow/packet_scheduler/clock_buffer.tcl``   one named clock buffer, for the tree stage and
                                             the ECO
``flow/packet_scheduler/route_eco.tcl``      the ECO on the routed top: clock trim, repair on
                                             the extraction, routing again
``flow/packet_scheduler/late_flops.tcl``     the ECO's move of flops far later than the
                                             partitions' mean
``flow/packet_scheduler/tap_report.tcl``     tap arrivals at one corner
``flow/packet_scheduler/layer_rc.tcl``       M8 and M9 resistance for the final report
``flow/packet_scheduler/picture.py``         pictures of the top and its H-tree for runs/
``constraints/packet_scheduler.func.sdc``    functional mode (sign-off)
``constraints/packet_scheduler.shift.sdc``   scan shift mode (sign-off)
``constraints/packet_scheduler.flow.sdc``    what the flow reads: functional, scan enable free
===========================================  ===============================================

``make abstracts`` writes ``build/abstracts/NAME.lef`` and ``NAME_slow.lib``, ``_typical.lib``
and ``_fast.lib`` for both partitions, each in an OpenROAD session of its own, from the newest of
the partition's final, routed, clock tree and placed databases and its flow SDC, which sets no
driving cell. A routed partition is timed with its tree propagated and its extracted parasitics,
so its arcs carry its own clock latency, and ``NAME_CORNER.clock`` beside each view gives that
latency's range and mean over the partition's flops and register files, and the database it came
from. The views are written again whenever the newest database changes.

``make packet_scheduler`` runs the top from synthesis through detailed placement and reports timing
at the slow corner in functional mode. ``make packet_scheduler-STAGE`` stops after a stage, for the
placement stages and ``cts``, ``global_route``, ``route`` and ``finish`` (fill, final report, GDS).
The partitions' stage report (``flow/common/report_stage.tcl``) follows the tree, global routing
and the final stage. ``make packet_scheduler-htree`` writes the tap-arrival report,
``make packet_scheduler-image`` draws ``runs/packet_scheduler_placed.png`` and
``make packet_scheduler-route-image`` the routed top and its H-tree.
