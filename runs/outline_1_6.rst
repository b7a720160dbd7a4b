Outline of 1.6:1 and skew with room
===================================

Release 1.0 was 323.136 x 190.080 um (1.70:1) against the specification's rectangle of about
1.6:1, and its skew across the subsystem was 92.3 ps at SS against 100 ps. This record covers
the runs that reshaped the partitions for an outline of 1.611:1 and balanced the top's own branch
more tightly. The plan change and its review cases O1 to O6 are in the Design review.


Why run top19 lost setup
------------------------

Run top19 let the decision FIFOs' clock gates join any net within 60 um in place of 30 um and
read -29.3 ps of setup at global routing against +16.5 ps in top18. Its record gave the earlier
capture of the gated FIFO flops as the cause, but its paths were not read. We ran it again on the
placement of release 1.0 (commit ``64b8cdf`` with the search at 60 um, three threads, cores
12 to 14, run top19r) and it reproduced the figures exactly: -29.3 ps, TNS -138.6 ps.

Only one gate moved. Port 3's FIFO gate joined ``clock_branch_tag_output`` at 226.6 ps for
234.6 ps wanted, where top20 had it on ``clknet_0_clock_branch_tag_output`` at 268.2 ps. The
five failing endpoints are port 1's decision register (``decision_data[5]`` to ``[13]``), fed
from ``decision1_ready``, whose capture clock moved by 3.4 ps:

==========================  =========  =========
``decision_data[9]``, SS     top20      top19r
==========================  =========  =========
reference pin arrival        451.1      447.7
data arrival                 1429.4     1471.8
required time                1445.9     1442.5
slack                        +16.8      -29.3
==========================  =========  =========

The 42 ps came from the data path. ``decision1_ready`` enters on the west edge and reaches port 1's
decision register through an OA21 whose output crosses the west strip on three wire repeaters. In
top19r the OA21x2 drove 13.9 fF at 71.6 ps of slew (52.1 ps) and its repeaters took 47.9 and
97.4 ps, against 34.0, 65.9 and 47.4 ps in top20. The repair after the tree made other choices on
this net once the clock had changed, and the gate's move did not cost the setup. The decision
ready paths are the top's most critical ones at global routing in every run since top16, and a
repair can move them by 40 ps either way, so a clock change is judged on more than that one
figure.

The gate's own join was not the lever either. On the extraction of top20 the top's flops span
344.8 to 437.1 ps at SS. The early end is the bus stations in the middle channel near the root
(ports 1 and 3's virtual-time and insert stations, 344.8 to 352.7 ps), which the mean balance of
the east root leaves 48 ps before the partitions' flops, and the placement estimate and the global
router's estimate both miss it. The next attempt therefore measures on the extraction.


Partitions reshaped (runs ps11 and te14)
----------------------------------------

Each partition's height now comes from the outline and its width from its cells at 53%
(Floorplan note, Outline). Both were built by make from commit ``53533d7`` (port scheduler at four
threads, tag engine at eight), from synthesis results equal to release 1.0's, and judged at global
routing before the top was built:

=========================  ================  ================  ================  ================
figure                     ps10 (1.0)        ps11              te13 (1.0)        te14
=========================  ================  ================  ================  ================
outline, um                105.408 x 86.400  103.248 x 88.560  79.920 x 166.320  76.896 x 172.800
setup at global routing    n/a               +42.1             n/a               +24.8
hold at FF, global routing n/a               +14.6             n/a               +14.4
overflow                   0                 0                 0                 0
setup, sign-off            +24.8             +11.3             +42.9             +35.9
hold, sign-off (FF)        +10.5             +11.9             +11.2             +10.6
own flops at SS, ps        198.3 to 223.2    197.9 to 215.3    186.6 to 221.0    188.6 to 229.6
static drop                0.41%             0.53%             0.44%             0.61%
hold buffers (area)        1.16%             1.24%             5.28%             5.15%
cells                      28,348            28,346            41,721            41,581
=========================  ================  ================  ================  ================

Both signed off (SIGNOFF PASS, 29 checks) and were recorded in a second whole run with
``--record``, which passed the same checks. The port scheduler's worst path moved from the tree's
clear word (+24.8 ps) to the search's leaf bits (``u_search.buffer_position[0][5]`` to
``u_search.leaf_bits[4]``, +11.3 ps); it met +42.1 ps at global routing, so the change came from
detailed routing, and it was not worked on further. The taller tag engine draws more current
through its longer M5 and M6 straps, and its drop rose to 0.61% against its share of 1%.


Top on the new outline (runs top21a to top21)
---------------------------------------------

The top's scripts found every partition, pin, station and bump by query and followed the new
outline unchanged. The partition script read the channels back as planned: south channel 11.520,
north strip 11.700, middle channel 11.976 (the north row snapped 0.024 north, review case O1),
gaps of 3.456 and 3.468 around the array. The lead is 201.0 um east and 96.7 um north (297.7, was
299.9). At global routing the top met setup by +14.6 ps and hold at FF by +2.4 ps with no
overflow, on the same decision-ready paths as top20 (+16.5 ps).

The ECO stage then trimmed the clock on the extraction (Clock note, Trim on the extraction). It
took three runs from the same routed database (commit ``d36f74c`` and its two successors):

========================  ===============  ===============  ===============  ===============
figure (top alone, SS)    top20 (1.0)      top21a           top21b           top21
========================  ===============  ===============  ===============  ===============
flops trimmed             none             188 on 14 nets   166 on 13 nets
edge registers moved      n/a              yes              no               no
ECO hold margin, ps       8                8                12               8
setup, final report       +22.3            +13.7            -4.4
hold at FF                +2.6             +0.7             +4.1
top's flops, SS           344.8 to 437.1   352.4 to 430.8   348.3 to 430.0
top's flops, FF           221.1 to 281.1   214.2 to 273.0   211.0 to 272.1
hold buffers (area)       4.49%            3.99%            5.00%
========================  ===============  ===============  ===============  ===============

Top21a's sign-off failed on one slew: the top's scan segment of chain 4 ends at a flop in the west
strip (x = 17.6) and its output buffer drives 152 um of wire to ``scan_out[4]`` under port
scheduler 0, 0.329 ns against 0.32 ns at SS. The ECO had repaired it with 10% of margin on the
extraction before its own routing. Its other 27 checks passed, among them the outline goal at
1.611:1 and the static drop at 1.33% (was 1.58%). The trim had also moved port 1's event input
registers, whose inputs come from the ports with a hold budget of 0 ps, and their hold at FF came
out at +0.7 ps. Top21b left those edge registers alone and repaired with 20% of slew margin and
4 ps more hold margin, and the extra hold buffers on the decision-ready inputs took port 2's write
pointer 4.4 ps short of setup. Top21 keeps the edge registers out and the slew margin, with the
flow's hold margin.
