Layout faults outside sign-off's DRC windows (runs ps17, te18, top28a, top28b, top28)
======================================================================================

Two kinds of fault stood in the layouts of main that sign-off passed (ps16, te17, top27c). The
sign-off command runs the kit's deck on 36 windows of 10 um of each die (36 of 99 in a port
scheduler, 36 of 144 in the tag engine, a fifth of the top), and neither fault lay in the windows
that its default draw takes. ``signoff run --only drc --seed 1`` draws a window over the first.

Every level was built again from an empty build folder on commit 62c25b8 (runs ps17 and te18 up
to routing, top28a to GDS), which reproduced ps16, te17 and top27c, and the repairs below were then
made on those builds.


M6 bend at the top
------------------

Our full-die run of the deck's bend rules on top28a's GDS (M4 to M7, ``corners`` as the deck
writes them) found one place, 0.104 um wide::

    M6.AUX.3 : M6 may not bend   (202.279, 93.248) and (202.383, 93.248)

The shape there is a VSS strap on M6 (93.249 to 93.537) with the top's grid via
``VIA56_3_2_66_58`` on it, whose M6 box in the database is 194 nm tall (93.249 to 93.443). In the
GDS the via's cell held a second M6 box, 246 nm tall, that stood 26 nm below the strap. The port
scheduler's grid has a via of the same name with that taller box, and the flow's GDS merge joins
cells by name, so every instance of the top's via took both boxes. It only shows where the via
sits off the strap's centre. The top's DEF and the partitions' DEFs share no other via name with
different content.

The top's grid vias now take the design's name in front of their own (``grid_vias.tcl``, after
the grid, 29,451 vias of 16 kinds). The landings' vias below are named after each design too.


Tip gaps that the kit's deck drops
----------------------------------

The design rule manual sets the gaps on M1 to M3 by the lengths of both facing edges (S.1 to S.5),
and on M8 and M9 likewise. The kit's deck removes every marker that touches an edge of another
length class, which drops most markers of these classes (the Partition flow note, Power grid, says
which). In these runs our own rules (``signoff/short_edges.drc``, run by sign-off as ``decks.own``
at every level) measured two of the classes on M2 and M3, a tip of 36 nm or less against a longer
side (S.2, 25 nm) and a tip of 24 to 36 nm against a shorter one (S.5, 31 nm), and S.2 on M8 and M9.
The run record "Own rules for every spacing class" gives the rules that now measure every class that
sign-off judges, and their runs on these layouts. On a test layout with one gap 1 nm under each
limit and one at it, these first rules reported each short gap once (``make test``). The kit's deck
reported none of the M2 and M3 gaps. On M8 and M9 it marked both gaps under its tip-to-tip rule S.3
(46 nm), which sign-off does not judge, since stock blocks break it.

On ps17's routing before the ECO, the rules gave 1,173 markers, all M3.S.2 and all of one kind:
the grid's stack from an M2 rail to an M5 strap leaves an M3 landing of 90 by 34 nm, whose 34 nm
sides count as tips, and the router puts a signal wire on the next track 21 nm away (the
technology LEF asks 18). The tag engine and the top have the same stacks; their counts before the
repair were not measured.

The routed ECO now grows each landing to 37 nm (``supply_vias.tcl``). Three versions were run:

=======================================  ==========================================================
version                                  result
=======================================  ==========================================================
a plain supply box on M3 over the        short-edge rules clean on the full die; sign-off's routing
landing                                  check failed in both partitions (port scheduler: 190
                                         shorts, 1,039 spacing, 308 end-of-line, 584 keepout and
                                         223 corner markers on M3). The router's checker reads a
                                         plain box on M3 as a wire along M3 with its ends extended
                                         by half its 90 nm width.
the grown box in a copy of the stack's   routing check: 7 end-of-line keepout markers in the port
via onto M4, 2 nm toward the farther     scheduler, where a landing grew 2 nm toward a wire end 3 nm
shape over the landing's width           beside it (the keepout reaches 31 nm, 12.5 nm to the side)
the split that leaves the most room to   sign-off passes at both partitions (ps17, te18)
shapes over the width (25 nm) and to
wire ends beside it (31 nm)
=======================================  ==========================================================

The router's wires are not touched, so ps17 and te18 time exactly as ps16 and te17 did.


Results
-------

=================  ======================  ======================  ======================
figure             port scheduler          tag engine              top
=================  ======================  ======================  ======================
landings grown     4,420 of 4,420          6,125 of 6,125          7,458 of 7,458
short-edge         1,173 before, 0 after   0 after                 0 after (top28)
markers, full die
bends M4 to M7,    not run                 not run                 2 markers (one place) on
full die                                                           top28a, 0 on top28
sign-off           SIGNOFF PASS, 28        SIGNOFF PASS, 28        SIGNOFF PASS, 29
                   checks (ps17)           checks (te18)           checks (top28)
setup at SS        +32.9 ps                +29.9 ps                +8.8 ps
hold at FF         +8.1 ps                 +10.7 ps                +9.4 ps
=================  ======================  ======================  ======================

top28b ran the top's flow from synthesis with the grid vias renamed. Its ECO's last step (the
threshold swap applied and the landings grown) was run once more alone, on the same routed database,
with the final landing version. The partitions' landings grew after top28b had taken its abstracts,
and their Liberty views then differed from top28b's by 0.1 ps at most (the tag engine's clock
latency at TT) and 0.0014 fF in pin capacitance, since the last landing version changed the
extraction that little. The top was therefore laid out once more from synthesis on the final
partitions (top28), as ``make`` does.


Not run
-------

- The kit's whole deck on a whole die. Its front-end rules stopped at one line for over half an
  hour on a port scheduler, and its metal and via rules took more than 50 minutes without
  ending, so both were stopped. Only the bend rules (M4 to M7) and our short-edge rules ran on
  whole dies.
- The short-edge count of the tag engine and the top before the repair.
