Closure pass: scan balance, the tag engine's clock pin and the top's repairs
============================================================================

The first full pass (runs ps9, te11, top16) left the top open on data and clock slew, three M6
markers at the tag engine's clock pin and static drop, flat timing with 392 bare nets and a hold
miss, and scan chains 53% apart. This pass rebuilt the tag engine (te12) and the top (top18) by
``make`` from the committed flow. The port scheduler's stitch step reran on the changed script and
wrote a byte-identical database, so make kept the rest of run ps9.

Tag engine (run te12)
---------------------

Two changes, both in the tag engine's own files: four scan chains (``scan_in[3:0]``), split by x
into four regions of 1,325 flops, and the clock pin drawn 0.48 x 0.032 um, the arm's wire width,
on an M6 track. The top now places the tag engine at y = 11.904 um, a multiple of 0.192 um (the
common pitch of M4 and M6 tracks), so that the pin lies on one of the top's M6 tracks too. The
run used eight threads on cores 4 to 11 (``make tag_engine-finish``), which took detailed routing
from 68 to 40 minutes.

======================  =============  =============
figure                  te11           te12
======================  =============  =============
setup WNS SS, final     +30.0 ps       +42.9 ps
hold WNS FF, final      +11.6 ps       +11.2 ps
mean latency SS         199.2 ps       200.7 ps
router violations       0              0
cells                   41,585         41,721
hold buffers            5.14%          5.28%
static drop             0.54%          0.44%
mutants caught          27 of 30       27 of 30
sign-off                PASS           PASS (29 checks)
======================  =============  =============

Top trials on the old abstracts (runs top17a to top17c)
-------------------------------------------------------

The top's changes were judged at global routing in a separate worktree, with te11's and ps9's
abstracts and the RTL before the scan change, on four threads.

- top17a stopped in the tree stage on a float passed to ``ord::dbu_to_microns`` in the new leaf
  buffer step.
- top17b (leaf buffers, bar-sized arm, slew margin 25%, hold margin 8 ps) reached global routing
  at -22.6 ps. The worst path ran from ``decision2_ready`` through three long wires to port 2's
  decision register, which the placer had put in the tag channel, 80 um from its pins. Only 30 of
  port 2's 166 decision flops stood in the west strip, in top16 as well.
- top17c placed each port's 19 decision register flops at their pins in the west strip before
  global placement, as the stations are placed. Global routing then read +10.1 ps at SS and
  +3.8 ps of hold at FF, with skew down from 137.9 to 92.3 ps on the router's estimate.

A repair of slew and hold on the extracted database, as a hook after detailed routing, was tried
on a copy of top16's routed database. Extraction read setup +7.15 ps and hold -0.49 ps; repair
found 37 slew misses (13 buffers, 10 cells resized) and 89 hold endpoints (74 buffers). The
second detailed route in that session then started over from the guides beside the old wires::

    [INFO FLW-0070] 97 cells new or changed, 195 nets routed again
    ...
        Completing 60% with 278959 violations.

against 1,420 at that point of a first route. The run was stopped and the hook taken out of the
flow, so the fix rests on the slew margin at placement and global routing.

Top (run top18)
---------------

``make packet_scheduler-finish`` built the top from synthesis over te12's and ps9's views, with
the scan segments, the decision registers at their pins, the leaf buffers, the bar-sized arm, the
M8 straps at 10.8 um, a slew margin of 25% and a hold margin of 8 ps, on eight threads (cores 4
to 11). The twelve chains came out at 1,604 and 1,605 flops, with 9,871 um of top scan links, the
longest 267.8 um. The tree stage put eight leaf buffers in for flops more than 40 um from their
own, three of them in the east strip. Detailed routing took 22 minutes and ended clean.

======================  =========  =========  =============  ============
figure                  global     routed     after the ECO  top16, final
                        route
======================  =========  =========  =============  ============
setup WNS SS            +16.5      -10.2      +22.3          +7.7
hold WNS FF             +7.1       -3.6       +2.7           +1.0
skew SS (own report)    140.8      92.7       92.3           n/a
hold buffers            4.36%      4.36%      4.49%          3.21%
cells                   13,412     13,412     13,439         12,973
======================  =========  =========  =============  ============

A sign-off run on the routed database, without DRC, passed every check but slack (the pending rows
of the first pass aside, under which nothing failed any more)::

    slew/func/SS pass 0 pins over; worst _17448_/A 0.2839 ns (at most 0.32)
    slew/func/TT pass 44.765 ps (at most 60), ...bus_out[7]$_DFF_P_/CLK; 0 of 2494 pins over
    drop/VDD pass 1.5841 % (at most 2), 11.1 mV at u_tag_engine (54.024, 93.261)
    rules pass 0 violations
    setup/func/SS fail -0.010232 ns, credit2_valid to g_port[2].u_credit_input.credit_accepted
    hold/func/FF fail -0.003621 ns, ...fifo_entry[3][8]$_DFFE_PP_/QN to ...fifo_entry[3][3]/SI

The setup miss is the east-strip credit flop of port 2, behind 13 hold buffers that repair had put
on its input while the tree was built (55 to 94 ps of hold slack left on the four credit inputs at
FF). The hold misses are scan links between two copies of port 3's FIFO gate, whose arrivals
differ by 50 ps at FF. Both rest on wire that only extraction sees.

The ECO stage (``route_eco.tcl``) then ran on the router's database: extraction read -16.1 ps and
-3.6 ps, repair resized five cells on the credit path (+16.3 ps) and put 27 hold buffers in
(+8.0 ps), and the block was routed again from the updated guides (22 minutes, no violation).

Sign-off and flat timing of top18
---------------------------------

Sign-off of the top ran as a whole on the ECO's database, with ``--record``, over te12's and ps9's
views. The port scheduler's database was unchanged, but its earlier sign-off had read the RTL of
the other levels, so the top's ``levels`` check asked for it again; it passed (29 checks).

Flat timing read the three sign-off runs' netlists and extractions, now with the top's SPEF read
first, and annotated every loaded net of every level. The tag engine's first clock buffers see the
clock at 187.7 ps at SS in flat timing, against 186.9 ps at its pin in the top's own tap report.

==============  =========  =========  =========  =========
figure          func SS    func FF    shift SS   shift FF
==============  =========  =========  =========  =========
setup, ps       +24.8      +250.7     +7,370.1   +7,579.9
hold, ps        +22.7      +1.0       +22.7      +1.5
==============  =========  =========  =========  =========

The worst hold is ``event1_data[8]`` into its input register, which the top alone reads at
+2.6 ps, so flat timing reads it 1.6 ps worse (2.7 ps in run top16); the top's repair keeps an
8 ps margin. The worst hold path at FF on each kind of partition boundary bus:

===============  ======================================  ==========================================  =======
bus              from                                    to                                          ps
===============  ======================================  ==========================================  =======
virtual time in  ``g_port[0].u_vtime_station.bus_out``   ``u_tag_engine/...input_step_bucket[2]``    +44.8
insert out       ``u_tag_engine/...insert_bucket[0]``    ``g_port[2].u_insert_station.bus_out[9]``   +30.3
insert in        ``g_port[0].u_insert_station.bus_out``  ``u_port_scheduler_0/insert_bucket_in[1]``  +58.1
time out         ``u_port_scheduler_2/...clear_bucket``  ``g_port[2].u_vtime_station.bus_out[9]``    +64.7
decision out     ``u_port_scheduler_2/decision_flow``    ``g_port[2].u_decision_station.bus_out``    +50.3
credit ready     ``u_port_scheduler_1/credit_ready``     ``g_port[1].u_credit_ready_station``        +43.0
===============  ======================================  ==========================================  =======

Port scheduler 3's scan input, -67.7 ps at SS in ``func`` once the flat sessions of top16 were
annotated in full, reads +98.1 ps. Its input buffer still drives the whole net of 250 um to the
partition's north edge, with no repeater. The change was traced afterwards on the two databases
and their sign-off extractions: the input buffer is ``BUFx2`` in top16 from placement to the end,
and ``BUFx3`` in top18 from placement on (sized by the placement's repair; the slew margin rose
to 25% in the same pass and is the likely cause, which was not confirmed), and the net's extracted capacitance at SS fell from 47.8 to 34.6 fF while its summed
segment resistance stayed at 7.5 kOhm. Those are the two differences found on the net; the path's
delay was not broken down stage by stage, so their shares of the 166 ps are not measured.

The whole run ended ``SIGNOFF PASS packet_scheduler: 29 passed`` (setup +22.3 ps at SS, hold
+2.6 ps at FF, static drop 1.58%, DRC in 1,834 s on 132 of the die's 660 windows), and wrote the
top's first row of ``runs/signoff.csv``. Before the ECO the same database had read -10.2 ps and
-3.6 ps (the table's first figures above).

The databases come from the flow and RTL of commit 6379b3f: the tag engine's stages from
921807e, whose tag engine files have not changed since, the top's stages through detailed routing
from 26fe641 and its ECO stage from 6379b3f, and the port scheduler's from run ps9, whose stitch
step make reran on the changed script with a byte-identical result. Not run in this pass: ``make
signoff`` as a whole from a clean checkout (each level was built with its own make target; the
release run did that afterwards, in the run record "Release 1.0"), and the top's clock tree
rebuilt for the late decision FIFO of port 0, which sets the skew at 92.3 ps.

Trial on the late FIFO gate (run top19)
---------------------------------------

Port 0's decision FIFO sets the skew: its clock gate joins the tag channel's tree on the net
nearest its target among those passing within 30 um, which arrives about 30 ps late. With 60 um in
place of 30, on the same commit and views at three threads, the decision FIFOs' gates joined nets
within 8 to 18 ps of their targets, but global routing read -29.3 ps of setup against +16.5 ps in
top18, since the gated flops now capture earlier. The change was not taken; the skew stays at
92.3 ps.
