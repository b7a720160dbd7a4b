Design review
=============

Before design work began, the plan was reviewed against the requirements alone by reviewers who
had no part in it, and every fault shown with a failing case was fixed in the plan. Each later
change to the architecture goes through the same review, and its cases are added to this table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Bucket 40 holds only flow a. An insert of g reads tail a, and in the cycle that it links g
       behind a, the dequeue sends a, finds no successor and closes the bucket. Flow g is never
       sent.
     - critical
     - Both insert stages compare the bucket with the current bucket and the lookahead queue. If
       the old tail is the flow being sent, g becomes the next head. If the bucket has closed, it
       is reopened (see S3).
     - bench run ``insert_race``
   * - R2
     - Credits are slow and the current bucket 40 holds a, b and c. The walk restarts at the
       virtual-time bucket, which is still 40, and bucket 40 enters the lookahead queue a second
       time with head a, so a is sent twice.
     - critical
     - The walk restarts at the virtual-time bucket only after reset and when the calendar turns
       nonempty. The leaf stage drops a bucket equal to the current one or to one in the queue.
     - bench run ``search``
   * - R3
     - A flow idle for more than half the tag range comes back with a last tag that compares as
       ahead of ``V`` and is filed up to a horizon late. A reset in mid-traffic does the same at
       once, and the first read after reset returns a word never written.
     - major
     - Each lane keeps a valid bit and the top two bits of every last tag in flops, and clears the
       flows two quarters behind each quarter that ``V`` enters. Reset clears every valid bit, and
       each lane writes every flow's state before ``event_ready`` rises.
     - bench runs ``laps`` and ``reset``, four-state reset check
   * - R4
     - Shift 4, horizon 1,024, ``V`` = 0 and a product of 33,000 give finish >> 4 = 2,062, which
       modulo 2,048 is 14 and passes the clamp. The flow is filed 2,048 buckets early. A long
       packet with a large inverse weight also overflows the tag.
     - major
     - The lead is computed from ``V`` in ``TAG_WIDTH`` + 1 bits and clamped before the modulo.
       The product saturates below 2^(``TAG_WIDTH`` - 1), the shift is limited to ``TAG_WIDTH``
       - 12, and the stored last tag is the clamped finish tag.
     - bench run ``mapping``
   * - R5
     - With a horizon of 1,024 or more, an 11-bit bucket cannot tell a late insert from a far one
       (bucket 52 with the frontier at 600). Expanding ``V`` with the old high bits loses a lap at
       every wrap of the calendar.
     - major
     - Buckets carry a lap bit (12 bits), every search frontier counts its laps, and the
       expansion of ``V`` adds one when the bucket has wrapped.
     - bench run ``laps``
   * - R6
     - An insert into an empty leaf word that the middle stage has already passed (bucket 220
       while the middle stage holds word 15) is found only after a full lap. Middle words behind
       the root stage behave the same.
     - major
     - Such an insert is late and is placed in the lookahead queue (see S1). The Interface
       specification bounds the reordering at 40 cycles.
     - bench run ``search``
   * - R7
     - ``decision<p>_ready`` falls for one cycle while decisions flow. The low level needs three
       cycles to reach the port scheduler, and up to five decisions held in single registers are
       overwritten. Credits offered every cycle into a full counter are lost the same way.
     - critical
     - An eight-entry decision FIFO at the west edge, which the port scheduler fills only against
       returned free entries. The credit counter holds 16 and lowers ready at 10.
     - bench runs ``random`` and ``backpressure``
   * - R8
     - A shift change from 5 to 4 with flows in the calendar rescales ``V`` at the next decision
       (32,000 becomes 16,016), and every backlogged flow is pushed to the horizon.
     - minor
     - Shift and horizon writes apply only while the port is idle, and are otherwise refused with
       an error response and counted.
     - bench run ``config``
   * - R9
     - The port scheduler's five macros stacked with their pins toward the logic are 162 um tall
       against a 70 um partition, because the pins lie on one long edge and the far side is
       obstructed on M1 to M4. The tag engine's eight macros in one column are 269 um against
       166 um.
     - major
     - Port scheduler macros stand in one row along the outer edge, in MY and R0 pairs whose pins
       share a channel. Tag engine macros stand in two columns of four, both MY, with a channel
       between them and each lane's pair in its own band.
     - floorplan check of each partition in CI (``make NAME-check``), global route with no
       overflow at the macro channels
   * - R10
     - The kit's macro Liberty charges 1.345 pJ on every clock edge, and sign-off adds the macro
       estimate to it, so a 128x64 macro counts 6.9 mW instead of 2.0 mW. The top's IR would read
       3% to 6% against its 2% share.
     - major
     - make derives run-time copies of the macro views without internal power and leakage, with
       timing unchanged, so each macro counts its estimate.
     - sign-off power and IR check of each level with the derived macro views (2.0 and 1.2 mW
       per instance, IR within the level's share)
   * - S1
     - With few backlogged flows, each flow's next event reaches the calendar behind the walk and
       joins the newest bucket in the lookahead queue. Two flows with inverse weights 1 and 8 are
       then sent in turn, and their weights have no effect.
     - major
     - A late insert into an empty bucket keeps its own bucket and is placed in sorted order in
       the lookahead queue. An entry displaced from a full queue restarts the walk at its bucket.
     - bench runs ``search`` and ``weights``
   * - S2
     - The decision FIFO has one free entry, and the port scheduler has already sent the
       decision that will take it. A configuration response enters the FIFO first, and the
       decision arrives at a full FIFO and is lost.
     - critical
     - Responses wait in a register of their own beside the FIFO, and take the pin register in
       turn with decisions. A configuration packet waits at the event input while a response of
       its port is pending.
     - bench runs ``random`` and ``config``
   * - S3
     - A flow is inserted into bucket 40 one cycle after its last decision closed it. The walk
       has moved on, so the flow waits a whole lap of the calendar.
     - major
     - An insert into a bucket that has just closed reopens it as the current bucket, ahead of
       the lookahead queue, with the flow as its head.
     - bench run ``insert_race``
   * - S4
     - One decision moves ``V`` by more than a quarter of the tag range. The quarter passed over
       is never entered, so flows whose last tags lie two quarters behind it stay valid, and
       later compare as ahead of ``V``.
     - major
     - Every quarter entered or passed over in one step is cleared.
     - bench run ``laps``
   * - S5
     - After traffic, ``V`` is in bucket 700 at shift 4. An applied shift of 3 makes the lane
       compute ``V``'s bucket as 1,400, while the port scheduler's current bucket stays 700, so
       the next inserts are filed 700 buckets away from the search.
     - major
     - An applied shift rescales ``V`` to its 12-bit bucket at the new shift, and marks every last
       tag of the port old.
     - bench run ``config``
   * - S6
     - The backlog flag had no defined meaning. An event with the flag clear could be taken as
       a new packet and file an empty flow, or be ignored without a count.
     - major
     - Settled: clear means the flow is empty. The event is counted and changes no state. This
       meaning is to be confirmed with the queue manager's owner (Design plan, Integration
       notes).
     - bench runs ``random`` and ``mapping``
   * - D1
     - Shift 12 at a tag width of 24. Flow f has a valid last tag in bucket 1 and its event is in
       the lane when a decision moves ``V`` from 2,046 to 2,050. Quarter 0 is cleared in the flop
       array but not in the copy in flight, so (1 - 2,050) mod 4,096 = 2,047 compares as ahead
       and f is filed a horizon late. A tag stored after such a move can also be stored valid in
       a quarter that was just cleared.
     - major
     - Quarter clears apply to the valid bits held in every lane stage, and a new last tag that
       is not ahead of ``V`` when it is stored is stored as old.
     - bench run ``laps``; tag engine unit notes
   * - D2
     - Buckets 41 {x} and 42 {y}. x is sent and 41 closes, y is sent next, and an insert of g
       into 41 arrives one cycle later. Reopening 41 would send g after 42 and make ``V`` read a
       whole lap forward.
     - major
     - A flow is filed in the current bucket when its bucket is behind it at filing time, and a
       decision behind ``V``'s bucket leaves ``V`` unchanged.
     - bench run ``insert_race``
   * - D3
     - The 32-cycle reordering bound counted cycles in which ``decision<p>_ready`` was low, so a
       correct design failed it under backpressure.
     - major
     - The bound is 40 cycles and leaves out the cycles in which a decision waits for ready.
     - bench run ``backpressure``
   * - D4
     - The free-entry loop of the eight-entry decision FIFO has no margin if it spans more than
       8 registers, and each extra register costs one eighth of the throughput.
     - major
     - The loop is bounded at 8 cycles in the interface specification and counted in the top
       unit notes (7 as built).
     - bench run ``workload`` (1,000 decisions per 1,000 cycles)
   * - D5
     - The cycle from which a weight write applies was given two ways (after its response, or
       for events accepted after it), with bucket offsets of 50 or 6 for the same event.
     - major
     - One rule: a write applies to every flow event of the port accepted after the write packet.
     - bench run ``config``
   * - D6
     - The ready outputs stayed high for up to 3 cycles after ``core_rst_n`` fell, and a
       decision on offer was withdrawn without a transfer.
     - minor
     - The ready and valid output flops take ``core_rst_n`` itself, and the interface states the
       window and names reset as the one exception to the valid rule.
     - bench run ``reset``
   * - D7
     - A second flow event with the backlog flag set for a flow already in the calendar makes its
       next pointer point to itself, and the flow takes every credit.
     - minor
     - None in hardware. The queue manager must not send it, and the interface states that the
       calendar is undefined until reset.
     - none (forbidden input)
   * - D8
     - A stream of counter reads halves the decision stream, which the throughput statement did
       not exclude.
     - minor
     - The throughput statement excludes configuration packets.
     - none (statement only)
   * - D9
     - The window in which a counter read may or may not include a crossing decision or credit
       had no number, and a read waiting behind a pending response could see a later count.
     - minor
     - Counts are taken when the read packet is accepted, and the window is 8 cycles.
     - bench run ``config``
   * - C1
     - Scan balance change (four tag engine chains, the top's flops as twelve segments). Every top
       chain now spans two netlists. Chain 4 is port scheduler 0's chain 0 (1,433 flops) and then
       a segment of the top's flops, so the top's netlist alone shows only the segment, and the
       partitions' RTL, which declares the scan ports but has no chain, shows an unknown output.
       A chain's polarity also depends on both parts, since every link of the kit's scan flop
       inverts.
     - major
     - The top's scan shift simulation reads the final netlists of the top and of all five
       partitions and shifts through all twelve chains, with lengths and polarities traced from
       the same netlists. Each partition's chains are still simulated at its own level.
     - scan shift simulation of the top (Project checks, Scan shift), seen failing when the
       written netlist wired a partition's output straight to its port
   * - C2
     - A segment is spliced into the net between a partition's ``scan_out`` pin and the top's
       ``scan_out`` port. Once design repair has buffered that net (port scheduler 3's output
       runs about 190 um to its pin on the south edge), a cut at the port leaves two drivers, a
       cut at the partition pin leaves repeaters floating, and a second run would splice a
       second segment.
     - major
     - The segments are stitched right after the first global placement, before any buffer is
       inserted. The stitch stops with an error unless the port's net joins exactly the
       partition's output and the port.
     - the stitch step (flow error FLW-931), top LVS, scan shift simulation of the top
   * - C3
     - Port schedulers 2 and 3 are mirrored, so their scan outputs face the north edge, and a
       segment that starts and ends at the south edge climbs the die's height twice. Segments cut
       by x alone also leave the east chains reaching back to the west strip, where most of the
       top's flops stand.
     - minor
     - Segments of chains whose partition output faces north run south in one pass. The cut by
       x in the order of the ``scan_out`` pins stays: at the stitch of run top18 the longest link is
       268 um and all links of the top total 9.9 mm, which shift at 100 MHz meets with more than
       7 ns of setup slack.
     - scan shift simulation of the top; shift timing at SS and FF in sign-off; slew in sign-off
   * - O1
     - Outline change to about 1.6:1 (port schedulers 103.248 x 88.560, tag engine
       76.896 x 172.800, die 315.792 x 196.020). The north row of port schedulers starts at
       3.456 + 88.560 + 11.952 = 103.968, and the placer moves a mirrored partition by up to
       0.048 to put its pins on the top's tracks. A move north of more than 0.048 would leave a
       middle channel wider than 12.
     - major
     - The row is placed from a middle channel of 11.952, and the placement script reads every
       outline back and stops the flow (FLW-13) on a plain channel wider than 12. The mirrored
       row moves by 0.024, as in release 1.0, which gives 11.976.
     - top floorplan of run top21 (channel widths in its log), floorplan targets check
   * - O2
     - The new outline's H-tree bar was given as 51.6 each way. The columns' centres lie at
       148.584 and 255.816 and the root at 202.2, so each half of the bar is 53.6, and the
       tag engine's path from the root is 111.2 against 103.9 to a port scheduler.
     - minor
     - Figure corrected in the Floorplan and Clock notes. The script places the bar buffers
       over the columns' clock pins by query, so no script changes.
     - flat clock check of run top21 (tap spread 11.5 ps at SS and 12.6 ps at FF)
   * - O3
     - The plan's scan text gives two chains per partition and two at the top, which would leave
       tag engine chains of 2,650 flops against port scheduler chains of 1,433 (1.85:1).
     - major
     - No change. The tag engine has had four chains and scan ports since the closure pass
       (C1), which gives chains of 1,325 and 1,433 flops before the top's segments, and the
       segments even them out to within 0.1%.
     - scan shift simulation of the top (Project checks, Scan shift), chain lengths in the
       floorplan targets check
   * - O4
     - Port schedulers 2 and 3 are mirrored, so their reset and scan pins face the north gap
       (3.468), whose only use was the top grid, while the top's scan pins of their chains lie on
       the south edge.
     - minor
     - No change, as in release 1.0 (C3): the top's nets to those pins cross the north row on
       M7, and the gap carries their last M4 and M5 turn onto the pins. The tag engine's reset
       and scan pins are on its south edge, facing the south channel.
     - global route of run top21 without overflow, shift timing at SS and FF in sign-off
   * - O5
     - With the partitions' own latencies of release 1.0 (port scheduler 194 to 226 ps, tag
       engine 154 to 233 ps at SS), skew stays within 85 ps only while the tag engine's tap
       arrives no more than 13 ps before the port schedulers' taps.
     - minor
     - The tag engine's arm stays the longest branch, so its tap arrives last (8 ps after the
       port schedulers' in release 1.0). Skew is judged on flat timing, which times every
       partition flop in place.
     - flat clock check (Project checks, Clock targets) at SS and FF
   * - O6
     - The outermost VSS bumps' pads, 16 across, reach 0.9 beyond the west die edge and 1.7
       beyond the east one.
     - minor
     - No change. The pads belong to the chip's bump array, which overlaps the block's edge.
       The analysis feeds only points on the M9 straps, all inside the die.
     - static drop in the top's sign-off
   * - W1
     - The plan's words for a late insert ("between C and the newest bucket handed on") leave out
       empty buckets that the leaf stage scanned past without handing them on. With C at 100
       holding two flows and nothing else filed, an insert into 101 after the walk has wrapped,
       or a flow clamped at horizon 2,047 into 99 one lap ahead, matched no rule.
     - critical (plan text)
     - The plan now classes an insert by the leaf stage's frontier, as the design does: behind
       it the insert is queued, ahead of it in passed-over space it rewinds the walk.
     - bench ``skipped_insert`` (bucket 101, the clamped flow, and an insert into 105 behind a
       full queue), passed
   * - W2
     - A bucket that the leaf stage hands on in the cycle of a rewind, or whose head is still being
       read, is not held by a stage and is not dropped, so it could join the queue ahead of the
       insert's bucket (60 flows at 50, a flow at 300 handed on while 200 is filed).
     - major
     - No change. A rewound insert lies ahead of the leaf frontier and outside the leaf item, so
       every bucket handed on in that cycle lies below it. The insert at 200 is queued when the
       leaf stage has passed it.
     - bench ``lookahead_inserts`` (14 timings of the insert at 200 against the flow at 300),
       passed
   * - W3
     - One-entry buckets at 10 and 30 and an insert into 20 whose two insert stages straddle the
       decisions of 10 and 30: the plan names no rule once C has passed the bucket between the
       stages, and C could then move back.
     - major
     - No change. The design files such an insert in C (Interface specification, Calendar
       order), and C never moves back.
     - bench ``straddle_insert`` (12 offsets, then a flow clamped at horizon 2,047), passed
   * - W4
     - A bucket that closes while the queue is full is reopened by an insert one cycle later, with
       ``decision<p>_ready`` low for a cycle, and six buckets compete for four entries.
     - minor
     - No change. The reopened bucket is sent first and no flow is lost.
     - bench ``reopen_full_queue`` (8 offsets, 2 ready-low timings), passed
   * - W5
     - The Interface specification still said that a late insert can cost a cycle, the plan said
       two, and neither defined which inserts are behind the search.
     - minor
     - The Interface specification (Throughput) defines an insert behind the search by the
       nonempty buckets between C and it and gives it a cycle at most (see W8); the plan agrees.
     - bench ``far_inserts`` and ``backlog_groups`` (exact limits), sustained workload, passed
   * - W6
     - The event-to-decision figures (15 cycles into C, 21 into another bucket) are not derived in
       the plan.
     - minor
     - Measured over every offset from 0 to 2,047: 15 into C and 22 into another bucket, the 22
       for a bucket behind C in C's own group. The Interface specification gives 22.
     - bench idle-port event trials (limits 15 and 22), passed
   * - W7
     - A flow event behind a weight write that waits behind a read: the specification did not
       say when the flow event is passed on, so the stall of a following shift write was not
       fixed.
     - minor
     - The Interface specification now says when a waiting configuration packet, and a flow
       event behind it, are passed on (18 cycles in this case).
     - bench ``flow_behind_weight`` (``FIGURE flow_behind_weight_ready_low_cycles 18``), passed
   * - W8
     - A passed insert just ahead of the leaf stage, before an item that starts where an earlier
       rewind left the root frontier (60 one-entry buckets 67 to 303, an insert into 129 four
       cycles after the first credit), rewinds the walk and costs two cycles, against one in the
       Interface specification before the rewind was added.
     - major
     - A passed insert joins the queue when the walk hands on one bucket at most before it, and
       rewinds the walk otherwise; a rewind never drops the item that the leaf stage loads. The
       Interface specification (Throughput) gives an insert behind the search a cycle again.
     - bench ``behind_search_insert`` and ``behind_search_sweep`` (576 cases), each failing on
       the earlier rule; ``far_inserts`` and ``backlog_groups``; all passed
   * - W9
     - Four passed inserts (500, 400, 300, 200) join a full queue one a cycle while the leaf
       stage holds bucket 110 back, each taking the entry that the cycle's decision frees. All
       four wait for 110, which cannot join a full queue, and the port stops.
     - critical (plan text)
     - The design already hands on into a full queue while the front entry waits, and the
       overflow restart lets the walk pass it. The plan now states that rule.
     - no directed test of this sequence; random and backpressure runs, passed
   * - W10
     - A displaced entry restarts the walk at its own bucket with every item dropped, which would
       skip bucket 110 still held by the leaf item when the displaced insert is 500.
     - minor (plan text)
     - The plan now says that the walk restarts at the displaced bucket or the leaf frontier,
       whichever is lower, as the design does.
     - bench ``skipped_insert`` (an insert into 105 behind a full queue), passed
   * - W11
     - A passed insert that waits for the leaf item's one bucket could be sent before a later
       insert into that leaf item, or wait for a bucket that is dropped as already queued.
     - minor (plan text)
     - The plan now says that a queue entry is sent only once the leaf frontier has passed its
       bucket, as the design does.
     - bench ``lookahead_inserts`` and ``late_insert_order``, passed
   * - W12
     - An insert inside a middle item that its stage has already walked past (group 1 held, its
       frontier at 336, an insert into 300) matched no rule of the plan.
     - minor (plan text)
     - The plan now speaks of the part of each item that its stage has still to walk, which is
       how the design bounds an item.
     - bench ``search`` (inserts behind the leaf, middle and root stages while the search has run
       ahead), passed
   * - W13
     - The plan said that a far insert never takes a queue place, but with the walk idle at
       C + 2,048 an insert at C + 1,490 is late and is queued; and the six buckets of the
       Interface specification were not derived.
     - minor (plan text)
     - The far-insert sentence is gone, and the plan derives the six from the walk's four-cycle
       refill against the five buckets that C and the queue hold.
     - bench ``far_inserts`` and ``behind_search_sweep``, passed
