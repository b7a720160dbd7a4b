Verification
============

``packet_scheduler`` is verified at its top-level ports, from the Interface specification alone. A
reference model in Python predicts every decision and response of the directed phases, and the
self-checking testbench (``tb/packet_scheduler_tb.sv``) drives all twelve streams and applies the
rules that hold for any traffic. The RTL is never looked into: every check reads a port.


Reference model
---------------

``model/scheduler_model.py`` keeps one port model per port. It follows the steps of the
specification (Scheduling) literally:

- finish tags: start at the last tag when it is valid and ahead of ``V``, product saturated at
  2^(``TAG_WIDTH``-1) - 1, lead in ``TAG_WIDTH`` + 1 bits, clamp to ``HORIZON`` before the modulo,
  stored last tag clamped with it
- old last tags: every quarter that ``V`` enters or passes over marks the flows two quarters
  behind it old, and reset and an applied ``SHIFT`` mark every flow old
- buckets: 12 bits with the lap bit, effective bucket ``C`` for a bucket behind ``C``, calendar
  order by effective bucket counted with laps and then by acceptance
- virtual time: the decision's bucket expanded to a tag, plus one above the bucket when it wraps,
  no change for a bucket behind ``V``, and the rescale of ``V`` when a shift is applied
- credits, registers, refused requests, the four counters and ``COUNT_HIGH``

The model also runs with one deliberate fault at a time: fold before the clamp, no lap carry, no
old marking, a product taken modulo 2^(``TAG_WIDTH``-1) instead of saturated, an ahead start clamped
from 127 below the largest unclamped lead, old marking by the quarter of the flow one bit away, and
a weight write that moves the quarter the marking reads to that of ``V``. The scenario generator uses
these to show that a scenario's expected words depend on the rule it is written for.


Directed scenarios
------------------

``model/generate_vectors.py`` builds each directed scenario against the model and writes it to
``tb/vectors/NAME.hex``, which the bench reads with ``$readmemh``. The files are regenerated with
``python3 model/generate_vectors.py`` after any change of the model or of a scenario, and are
committed with it. The generator stops with an error when a fault variant leaves the expected words
of its scenario unchanged. A fault that trips one of the scenario's own planning checks (a start,
lead or offset that the scenario is built on) counts as a change.

Each line is one 64-bit command: bits [63:56] the command, [55:52] the port, [51:48] a mode,
[47:32] a count or expected response, [31:0] a word or a number of cycles. Port 15 applies an
``EVENT``, ``CREDIT``, ``EXPECT`` or ``CONFIG`` command to all four ports. The generator writes a
run of such commands once with port 15 where the four ports get the same run between two timed
commands, since the bench queues them all in the same cycle.

===============================  ==================================================================
command                          action
===============================  ==================================================================
``EVENT``                        queue an event-stream word on a port, repeated a number of times
``CREDIT``                       queue credits on a port
``EXPECT``                       the next decision of the port must equal this word
``CONFIG``                       queue a configuration packet with its expected response
``WAIT``                         let a number of cycles pass
``SETTLE``                       wait until every word is taken and every expected word seen
``READY``                        set ``decision<p>_ready`` low, high, random, or random with long lows
``RESET``                        hold ``core_rst_n`` low while the next commands queue words
``RANDOM``                       start random traffic on some ports for a number of cycles
``QUIESCE``                      stop random traffic, give credits until every filed flow is sent
``AUDIT``                        credit audit, described below
``ORDER``                        turn the calendar order check of a port on or off
``EXACT``                        make a decision without an expected word an error, or allow it
``MARK``, ``COUNT``, ``RATIO``   count decisions per flow and check their number or ratio
``RACE``                         record whether the inserted flow left before the later bucket
===============================  ==================================================================

Phases whose order is exact are built so that no event meets a decision in flight: the generator
settles (every word taken, every expected word seen, then 24 more cycles) before credits that follow
events and before events that follow decisions, and it refuses to queue a flow event while the model
still owes a decision. The insert-race and random phases are the exceptions, and there the general
rules below apply. The racing phases of ``old_tags`` are built so that either outcome that the
specification leaves free gives the same expected words. No scenario files a flow that is already in
the calendar, since the backlog rule forbids it and leaves the calendar undefined.


Testbench
---------

The clock period comes from ``+period_ns`` (1.1199 ns as applied by the sign-off command, 1.120 ns
after rounding to the 1 ps precision). Every run starts with ``core_rst_n`` low for ten cycles,
and holds ``scan_enable`` low and ``scan_in`` at zero. One process on the rising edge samples every
stream, decides the transfers and drives the next inputs with nonblocking assignments. The test
sequence runs on the falling edge, so it never races the monitor. The bench writes no file, uses no
DPI and overrides no parameter.

The sign-off command takes at most twelve runs, so one run can chain several tests joined by plus
signs. ``+test=search+far_inserts`` runs ``search`` and then ``far_inserts``, and each test after
the first starts from a reset of its own, as every run does.

The checks:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - rule
   * - model sequence
     - In directed phases each decision word (flow and bucket bits [6:0]) and each response word
       equals the model's, in order. With exact mode on, a decision that the model does not expect
       fails.
   * - exactly once
     - Each accepted flow event with the backlog flag set is answered by one decision of its flow.
       A decision of a flow that is not in the calendar fails. Every run ends by giving credits
       until all filed flows are sent, and fails if any is left after 40,000 cycles.
   * - credits
     - A port never sends more decisions than it accepted credits. The credit audit runs after the
       calendar is empty: at most 16 credits are held, credits offered every cycle for 60 cycles
       leave 10 to 16 held, and 20 new flows then get exactly that many decisions and no more.
   * - calendar order
     - With ``HORIZON`` at most 63 the 7-bit bucket field can be unwrapped into a lap-counted
       bucket. A decision fails when a decision of a higher bucket was transferred 40 or more cycles
       after the event of this flow was accepted, not counting the cycles in which
       ``decision<p>_valid`` was high and ``decision<p>_ready`` low. Within one bucket, flows leave
       in acceptance order.
   * - responses
     - Responses come in request order, one per request, with zero data when refused. Refusals
       follow the register map. ``SHIFT`` and ``HORIZON`` reads return the last applied value.
       ``EVENT_COUNT`` equals the flow events accepted before the read packet and ``ERROR_COUNT``
       the refusals answered before it. ``DECISION_COUNT`` and ``CREDIT_COUNT`` include every
       crossing more than 8 cycles before the read packet was accepted and none more than 8 cycles
       after it. ``COUNT_HIGH`` completes the same 28-bit value.
   * - shift settling
     - ``event<p>_ready`` is low in each of the 16 cycles after a ``SHIFT`` or ``HORIZON`` write
       is accepted, whatever its value. When no word was accepted in the 8 cycles before the write
       and no request was outstanding, it is high again in the 17th.
   * - response turns
     - Where a response waits beside a full decision FIFO, it leaves within the first two words
       after ``decision<p>_ready`` rises.
   * - stream rule
     - ``decision<p>_valid`` never falls and ``decision<p>_data`` never changes before the
       transfer.
   * - buckets in any traffic
     - A model in the bench follows V and C from the decisions and each flow's last tag from its
       events (absolute tags, which the old marking makes equal to the modulo rules). An event
       whose port had no decision due in the 16 cycles before its acceptance and has none in the
       24 after, with no ``SHIFT`` or ``HORIZON`` write open, gets its bucket predicted, and its
       decision must carry it. A last tag that was not predicted counts only as lying at or before
       the bucket its flow was last sent from. The model stops predicting on a port where a
       decision that it did not predict arrives with ``HORIZON`` above 63.
   * - event to decision
     - On an idle port (empty calendar, no flow owed a decision, one or more credits held, no
       response due, ``decision<p>_ready`` high, no word accepted in the 32 cycles before), a flow
       event with the backlog flag set must give its decision within 15 cycles of its acceptance
       when it is filed in the current bucket, and within 22 cycles otherwise (the specification's
       limit, reached only for a bucket behind C in C's own group, one lap ahead).
       A trial whose port misses one of these conditions is itself an error, so no trial is
       skipped.
   * - one decision per cycle
     - Through runs of one-entry buckets with credits enough and ``decision<p>_ready`` high, the
       decisions of a run leave in as many cycles as there are flows, also while further flows are
       filed 257 buckets or more ahead of V. On a backlogged port in steady state, every 1,000
       consecutive cycles hold 1,000 decisions.
   * - reset
     - While ``core_rst_n`` is low, from the fourth cycle after it fell on, ``event<p>_ready`` and
       ``credit<p>_ready`` are low and ``decision<p>_valid`` is low. Transfers in those first cycles
       are not counted, and a decision may be withdrawn then. The three stay low in the 4 cycles
       after ``core_rst_n`` rises, while the levels are still in reset, which matters after a
       reset of one to three cycles. ``event<p>_ready`` rises within
       160 cycles and ``credit<p>_ready`` within 8 cycles after ``core_rst_n`` rises.

The bench counts every error, prints the first 40, and ends with a summary per port (events,
filings, credits, decisions, matches with the model, order checks, responses, refusals) and then
``BENCH PASS`` or ``BENCH FAIL``. A run that passes 400,000 cycles, or a wait that passes 60,000
cycles, ends with ``BENCH FAIL``.


Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - run (plusargs)
     - drives
     - checks beyond the common ones
     - review cases
   * - ``+test=workload``
     - First, at shift 0 right after reset, eight rounds of one-entry buckets on all four ports:
       seven middle words with one bucket in each of their leaf words 0 to 2r + 1 in round r,
       credits given only after every flow is filed. Then all four ports, 192 backlogged flows each
       out of 256, inverse weights 1, 2, 4 and 8, lengths from 64 to 9,000 bytes, shift 8 and
       horizon 63. Each decision gives one flow event, and now and then an idle flow takes the
       place of the one just sent. Credits every cycle, ``decision<p>_ready`` high. A steady window
       of 16,384 cycles, then six single-credit trials per port, then all counters read past 14
       bits. Last, 48 idle-port event trials on every port with flows of weight 1: bucket offsets
       of 0, 1, 14, 17, 33, 48 and 63 from C carry C over leaf word, middle word and calendar ends
       through more than a lap, one to three credits are held, and the previous word lies 33 to
       120 cycles back. In every fourth trial a flow is first filed with no credit held and sent by
       one of two credits, and the trial event follows its decision within 0 to 5 cycles, so that it
       meets the walk soon after the calendar has run empty.
     - one decision per cycle in every round, ``FIGURE decisions_per_kcycle`` (lowest port, must be
       1,000), ``FIGURE credit_to_decision_cycles`` (largest trial, at most 12),
       ``FIGURE event_to_decision_cycles`` (largest trial, at most 22), ``COUNT_HIGH`` nonzero, C
       moved by at least 2,048 buckets in the event trials. The window is printed as
       ``FIGURE steady_start_ns`` and ``steady_end_ns`` for the power run.
     - throughput, latency
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random shift and horizon (1 to 63) per port, random weights, then three rounds of random
       traffic: valid, credits and ready random on every stream, valid dropped or data changed while
       ready is low, backlog-clear events, configuration packets of every kind in traffic. Every
       other round offers credits every cycle. Random credits pause in every other stretch of 500
       cycles, so that events are filed with no decision due. Each round ends with a credit audit
       and a read of all 16 registers.
     - order bound, FIFO order and predicted buckets under random traffic
     - R7, S2, S6
   * - ``+test=backpressure +seed=3``
     - As random, without configuration packets, and with long ``decision<p>_ready`` low periods
       (200 to 1,000 cycles) in a quarter of the low periods. Credit audits after each round offer
       credits every cycle into an empty calendar.
     - nothing lost with the FIFO full for long periods
     - R7
   * - ``+test=mapping``
     - Every shift from 0 to ``TAG_WIDTH`` - 12 (8 as built) over the four ports, horizons 0 to
       2,047, inverse weights 0 to 65,535, lengths 0 to 16,383, backlog-clear events, the product
       of 33,000 at shift 4 with horizon 1,024, a weight write right behind an event of its flow,
       and an event right behind a weight write for its flow. Events of two flows that differ in
       one bit (each of the eight bits), 1 to 8 cycles apart, and a weight write of one 0 to 12
       cycles ahead of an event of the other. Weight writes to flows whose last tag lies a
       fraction of a bucket ahead of V, at shift 4 and at the largest shift (all low tag bits set
       or clear, both values of the upper bits), in both flow-state macros. Every length bit
       against every weight bit alone (lengths 2^i, inverse weights 2^j, at shift 0 and at the
       largest shift), and whole rows (length 16,383, inverse weight 65,535). Last, 45 batches
       over every shift, each with a random horizon and V: flows whose last tag lies at V or a
       fraction of a bucket ahead take a lead within 2^(k+1) below or above the largest lead that
       is not clamped, for each tag bit k (1,578 leads per port).
     - exact tags and buckets; fails with the fold-before-clamp, no-saturation and early-clamp
       faults
     - R4, S6
   * - ``+test=laps+backlog_groups``, first part
     - Horizons 1,500 and 2,047 at shifts 0, 4, 7 and 10 through 16 rounds of about 2,000 buckets
       each (shift 10 becomes the largest shift where that is lower), then the largest shift with a
       flow of saturated product that moves ``V`` by 2,047 buckets (two quarters) per decision,
       and idle flows that return after one to several quarters.
     - exact; fails with the no-lap-carry and no-old-marking faults
     - R3, R5, S4
   * - ``+test=old_tags``
     - Every flow of every port: a last tag ahead of V by its low bits, kept through the writes
       of the other 255 flows (shift 4), and a last tag left two and a half quarters behind V by
       one flow that moves V (largest shift, two rounds with different movers). Then 256 cases in
       which a decision moves V two quarters while a train of 16 events (one per cycle, product 0)
       runs through the lane; every flow takes every place in a train. The train returns three
       quarters on with a product of 5 buckets. Then, for each flow bit, the flows on one side
       store tags in one quarter and those on the other side two quarters later, and V moves
       2,928 buckets on, so that the later tags are old although the modulo comparison takes
       them for ahead (every flow in every quarter twice). Last, each flow in turn waits in the
       calendar with a last tag in the quarter after next while its weight is written, and
       decisions of other flows carry V over both quarter boundaries before it is sent.
     - exact; a last tag stored under the old V in the cycle of the move must come out old, a
       flow's marking follows its own tag, and a weight write leaves it alone; fails with the
       neighbour-quarter and weight-write faults
     - R5
   * - ``+test=search+far_inserts+lookahead_inserts+skipped_insert+behind_search_insert+late_insert_order+leaf_positions``, first part
     - Shift 0 for exact placement. Slow credits (one per 100 to 300 cycles) on a current bucket
       of three flows, with inserts into it and behind it. Three geometries of inserts behind the
       leaf, middle and root stages while the search has run ahead, then late inserts while
       decisions stream at horizon 63.
     - exact order for the settled inserts, order bound while streaming
     - R2, R6, S1
   * - ``+test=insert_race+straddle_insert+reopen_full_queue+behind_search_sweep``, first part
     - The current bucket holds its last flow. Its credit and an insert into the same bucket are
       applied at every offset from 20 cycles before to 14 cycles after one another (35 cases),
       first with no later bucket (exact), then with a flow in a later bucket (order bound).
     - exactly once, order of inserted flow and later bucket printed per offset
     - R1, S3
   * - ``+test=config+weight_then_shift+flow_behind_weight``, first part
     - Every register read and written on every port, every refusal, kind 3, shift and horizon
       writes with flows present, with flow events just ahead of them and with flow events right
       behind them (applied and refused), shift changes after traffic that has run into the
       second lap (to the largest shift less 3, 0, the largest and 1), 16,500 events to carry the
       counters past 14 bits, a response while the FIFO is full and ``decision<p>_ready`` low,
       requests behind a waiting response, and 6,000 cycles of random traffic with requests.
     - exact responses, bucket numbering kept across shift changes
     - R8, S2, S5
   * - ``+test=reset+short_reset``, first part
     - Reset in mid-traffic three times, while a shift write settles, and again during the
       initialization after reset. An event and a credit are offered through reset and taken in
       the first cycle their ready is high, and the decision waits for ``decision<p>_ready`` to
       rise. Every register is read back, and flows that had tags far ahead before reset are filed
       again. After the last reset, which falls during initialization, every flow of every port is
       filed once.
     - reset values, tags from ``V`` = 0 and inverse weight 1 for every flow after reset
     - R3
   * - ``+test=weights``
     - Two backlogged flows per port with inverse weights 1:16, 2:9, 3:1 with 64 against 1,500
       bytes, and 5:1, one credit every 100 cycles for 120 decisions.
     - exact, and the decision ratio within one packet of the weights
     - S1
   * - ``far_inserts``, in ``+test=search+far_inserts+lookahead_inserts+skipped_insert+behind_search_insert+late_insert_order+leaf_positions``
     - Two rounds on all four ports, each from reset, at shift 0 with horizon 2,047, inverse weight
       1 and no credit held. Flows 0 to 119 fill buckets 10 to 248 one each, and after 40 quiet
       cycles credits come one per cycle. From the first credit one more flow is filed every 8
       cycles in the first round (flows 128 to 135, 300 bytes, about 300 buckets ahead of V), and
       every 4 cycles in the second (flows 128 to 157, 257 to 750 bytes in steps of 17).
     - The 120 decisions leave in exact order in exactly 120 cycles, and the far flows follow in
       the order of their events. Their buckets depend on the V that each event meets, so they
       are not checked. Inserts behind the successor search are not part of this test.
     - none
   * - ``backlog_groups``, in ``+test=laps+backlog_groups``
     - Three rounds on all four ports, each from reset, at shift 4: all 256 flows backlogged, each
       filed again as soon as it is decided with 512 to 1,511 bytes (32 to 94 buckets ahead),
       credits every cycle and ``decision<p>_ready`` high. After 1,000 cycles a window of 4,000
       cycles follows, in which C moves about 1,000 buckets and so crosses about four groups of
       256 buckets.
     - Every 1,000 consecutive cycles of the window hold 1,000 decisions on every port, and the
       calendar order holds. The lengths come from the run's random stream, so the three rounds
       stand in for three seeds.
     - none
   * - ``short_reset``, in ``+test=reset+short_reset``
     - Port 0 first holds inverse weight 3 for flow 7, a last tag far ahead for flow 3, V away
       from zero and one error. A ``SHIFT`` write of 5 is accepted in cycle t with the port idle,
       and ``core_rst_n`` is low for one or two cycles from cycle t + 13, t + 14 or t + 15 (six
       cases), close to the write's apply. A credit and a read of every readable register are
       offered as reset ends. Five flows are then filed and sent, and ``SHIFT`` is written and read
       back.
     - Ready and valid low until every level has left reset, each transfer taken in the first
       cycle its ready is high, every register at its reset value (``SHIFT`` 4, ``HORIZON`` 2,047,
       counters 0, ``CREDIT_COUNT`` 1 for the offered credit), decisions exact from V = 0 with
       inverse weight 1 and old last tags, the later ``SHIFT`` writes applied, and no assertion of
       the RTL failing. Other ports see the reset but carry no traffic.
     - none
   * - ``weight_then_shift``, in ``+test=config+weight_then_shift+flow_behind_weight``
     - Port 0 with no flow on any port, no credit held and ``decision0_ready`` low. A read of
       ``EVENT_COUNT``, a ``WEIGHT`` write and a ``SHIFT`` write are accepted back to back, the
       last in cycle t, and ``decision0_ready`` is first high in cycle t + 16 - k, for k from 0
       to 24 (for k above 18 before the read is accepted). ``SHIFT`` alternates between 5 and 4.
       Then ``SHIFT`` and ``ERROR_COUNT`` are read, and the flow of the weight write is filed and
       sent.
     - The ``SHIFT`` write is answered 0x8000, ``SHIFT`` reads the new value, ``ERROR_COUNT`` counts
       no error, and the bucket model of the bench predicts the flow's bucket from the new weight
       and shift and finds it in the decision. A ``SHIFT`` write that is not accepted right behind
       the other two is an error of the sequence, so no case passes untested.
     - none
   * - ``lookahead_inserts``, in ``+test=search+far_inserts+lookahead_inserts+skipped_insert+behind_search_insert+late_insert_order+leaf_positions``
     - Port 0 at shift 0 and horizon 2,047, each case from reset with no credit held. C = 100 keeps
       two flows after one decision, and 40 quiet cycles later a flow is filed in bucket 101, then
       sent by single credits and by three back to back. The same with a flow at 900 and a flow
       clamped to bucket 99 one lap ahead. Last, C = 96 with 97, 98, 99 and 101 filed and a flow at
       900, and an insert into 105.
     - exact order, each single credit decided within 12 cycles
     - R6, S1
   * - ``skipped_insert``, in ``+test=search+far_inserts+lookahead_inserts+skipped_insert+behind_search_insert+late_insert_order+leaf_positions``
     - C = 50 holds 60 flows and a flow waits at 300 when a flow is filed in the empty bucket 200:
       once after the walk has settled, 8 times 1 to 8 cycles behind the flow at 300 on a calendar
       that was empty, and 5 times 0 to 60 cycles after credits start to come every cycle.
     - exact order where no decision is due, else the order bound
     - R6
   * - ``straddle_insert``, in ``+test=insert_race+straddle_insert+reopen_full_queue+behind_search_sweep``
     - One-entry buckets 10 and 30 get three credits back to back, and an insert into bucket 20
       is accepted 14 to 3 cycles before the first credit. Buckets 60 and 70 then wait while a
       flow clamped at horizon 2,047 is filed one lap ahead in the leaf word of C.
     - order bound on buckets unwrapped from the case, clamped flow after 60 and 70
     - R1, S3, D2
   * - ``reopen_full_queue``, in ``+test=insert_race+straddle_insert+reopen_full_queue+behind_search_sweep``
     - One-entry buckets 10 to 20 (every other bucket) with credits every cycle,
       ``decision0_ready`` low for one cycle 4 or 7 cycles after the first credit is offered, and
       an insert into bucket 10 accepted 11 to 4 cycles before the first credit (16 cases).
     - exactly once, order bound
     - R7, S3
   * - ``flow_behind_weight``, in ``+test=config+weight_then_shift+flow_behind_weight``
     - With ``decision0_ready`` low, a read, a ``WEIGHT`` write, a flow event and a ``SHIFT``
       write are offered back to back. ``decision0_ready`` rises 10 or 30 cycles after the read
       is accepted, and no credit is held.
     - ``SHIFT`` refused with the flow in the calendar, ``FIGURE
       flow_behind_weight_ready_low_cycles`` printed
     - R8

   * - ``behind_search_insert``, in ``+test=search+far_inserts+lookahead_inserts+skipped_insert+behind_search_insert+late_insert_order+leaf_positions``
     - All four ports from reset at shift 0, horizon 2,047 and inverse weight 1. Flow 0 is sent
       from bucket 57 with no credit held afterwards, 60 flows of 10 to 246 bytes in steps of 4
       fill one-entry buckets 67 to 303, and after 40 quiet cycles credits come one per cycle from
       cycle c. Flow 200 of 54 bytes is accepted in cycle c + 4, meets V at bucket 75 and is filed
       in the empty bucket 129.
     - The 61 decisions leave within 62 cycles of the first, since the insert is behind the
       successor search and may cost one cycle. The run's flows leave in order, and flow 200 is
       sent from the bucket that its V gives.
     - none
   * - ``behind_search_sweep``, in ``+test=insert_race+straddle_insert+reopen_full_queue+behind_search_sweep``
     - The same start with 64 one-entry buckets from 67 on, spaced 1 to 16 buckets apart, and one
       flow of 40 buckets plus one to twelve spacings accepted 0, 2 or 6 cycles after the first
       credit, 576 cases, a different one on each port.
     - The V of the insert is the highest bucket of the decisions that crossed by five cycles
       after its acceptance. C at its filing is the bucket of a decision that crossed in the 22
       cycles after it. An insert that may be behind the search costs at most one cycle. One
       filed in C or behind it, one that joins a bucket still holding its flow and one with six
       or more nonempty buckets between the latest such C and it cost none.
     - none
   * - ``late_insert_order``, in ``+test=search+far_inserts+lookahead_inserts+skipped_insert+behind_search_insert+late_insert_order+leaf_positions``
     - All four ports from reset at shift 0. Bucket 100 holds one to three flows and one to five
       one-entry buckets follow from 110 in steps of 10. One credit sends a flow of bucket 100, and
       with no credit held a flow is filed in the empty bucket 105, 115, 125 or 135, behind the
       buckets that the search has already found, each of the first four in turn.
       Credits come 60 cycles later.
     - Exact order, the insert between the buckets around it (eight cases)
     - none
   * - ``leaf_positions``, in ``+test=search+far_inserts+lookahead_inserts+skipped_insert+behind_search_insert+late_insert_order+leaf_positions``
     - All four ports at shift 0, each position of the leaf word in turn from a reset of its own:
       seven middle words with one bucket in every one of their 16 leaf words, all at that
       position, credits given only after every flow is filed.
     - One decision per cycle through the 112 buckets at every position
     - none

The reset behaviour of unknown values is checked apart from the testbench in Icarus, below.


Results
-------

Results from the bench check of run top27c's sign-off (``signoff run
signoff/packet_scheduler.toml``), ``TAG_WIDTH`` 20, Verilator 5.046, one run each. A run of
chained tests is named by its first two tests (the Runs table gives them all) and gives the sum
of their cycles:

=======================================================  =======  ======  =======  ============================
run                                                      cycles   result  seconds  notes
=======================================================  =======  ======  =======  ============================
workload                                                 23,963   pass    0.31     1,000 decisions per 1,000
                                                                                   cycles, 7 cycles, events 21
                                                                                   cycles (limits 15 and 22)
random, seed 1                                           17,427   pass    0.34     3,941 buckets predicted
random, seed 2                                           17,430   pass    0.31     2,844 buckets predicted
backpressure, seed 3                                     14,430   pass    0.17     869 buckets predicted
insert_race+straddle_insert, and two more                81,943   pass    0.72
search+far_inserts, and five more                        24,486   pass    0.21
laps+backlog_groups                                      21,327   pass    0.34
old_tags                                                 150,296  pass    1.43
mapping                                                  41,185   pass    0.58
weights                                                  11,997   pass    0.19
config+weight_then_shift+flow_behind_weight              31,485   pass    0.45
reset+short_reset                                        8,558    pass    0.15
total                                                    444,527          5.2
=======================================================  =======  ======  =======  ============================

The same run passed the coverage check with 824 of 824 lines and 349 of 351 branches. The two
branches never taken are the forwarding of a last tag between two events of one flow
(``rtl/tag_lane.sv`` lines 386 and 440), which the backlog rule keeps out of reach (see below).

Every run of one-entry buckets in the workload run leaves one decision per cycle (14 to 112
decisions per port and round).

The credit-to-decision latency is 7 cycles in every trial, against the limit of 12.

Of the 192 idle-port event trials, the 12 whose bucket is C give their decision after 15 cycles,
and the 180 whose bucket lies 1 to 63 buckets ahead of C take 21 cycles on every port, whatever
the offset, the position in the calendar, the credits held or the time since the calendar ran
empty (``FIGURE event_to_decision_cycles 21``). An insert into C is sent straight from the insert
stage, while any other bucket is found by the walk from C through the root, middle and leaf stages
and the lookahead queue, which adds six cycles. The first version of the rule gave 15 cycles for
every bucket, and the check failed on it with
``port 0: event of flow 193 on an idle port decided after 21 cycles, limit 15``. The
specification gives 15 cycles into the current bucket and 22 into any other. The insert-race offsets, counted from an event into the current bucket (15
cycles to its decision), cover inserts from about 12 cycles before to 22 cycles after the dequeue
they race.

An earlier version of the RTL kept ``event<p>_ready`` high through the settling time whenever no
word followed a ``SHIFT`` or ``HORIZON`` write (mapping run: a ``HORIZON`` write accepted in cycle
253 on port 0, its response in cycle 272, ready never low), and failed six runs. The current RTL
passes.


Showing that the checks fail
----------------------------

- The generator builds the mapping, laps and old_tags scenarios again with each of their faults of
  the model, and stops unless the expected words change.
- The bench was run against a behavioural model of the top with one fault planted at a time. Each
  fault failed at least the runs listed.

  ====================================================  ==========================================
  planted fault                                         runs that failed
  ====================================================  ==========================================
  no lap carry in the virtual time                      mapping, laps, search, config
  one decision in 500 lost                              workload, random, backpressure, config,
                                                        weights
  one credit in 300 lost                                workload, random, backpressure, laps,
                                                        config
  last in, first out within a bucket                    every run
  ``EVENT_COUNT`` one high                              workload, random, backpressure, config,
                                                        reset
  no old marking                                        laps
  decision word replaced before its transfer            random, config, reset
  ``credit_ready`` high in reset                        every run
  decisions 7 cycles slower                             workload
  insert into the current bucket filed behind later     mapping, laps, search, config
  buckets
  shift applied while flows are present                 config
  settling time 14 cycles instead of 16                 every run but insert_race and weights
  ``event_ready`` low one cycle past the settling time  every run but insert_race and weights
  one filing in 50 held back 100 cycles                 every run
  one filing in 50 filed 3 buckets late                 every run
  ====================================================  ==========================================

  The last fault was run again on a copy of the RTL whose lane adds 3 to the bucket of one insert
  in 50, once the random runs predicted buckets. Before that it failed every directed run and none
  of the random ones.

- The sign-off mutant check (``signoff run signoff/packet_scheduler.toml --only mutants``) left five
  survivors with the earlier bench. Each now fails a run, except one:

  .. list-table::
     :header-rows: 1
     :widths: 40 34 26

     * - survivor (draw as it stood)
       - what it changes at the ports
       - caught by
     * - lane 1, flow 81: a tag written in the cycle that marks its quarter old stays valid
       - the flow's next start after a two-quarter move of V
       - ``old_tags``, event trains
     * - lane 0, upper state macro: a weight write also writes tag bit 0
       - the next bucket of a flow whose last tag is a fraction of a bucket ahead of V
       - ``mapping``, phase 24
     * - lane 3: forwarding compare with bit 7 of the write-stage flow stuck at 1
       - the start of an event five cycles behind an event of a flow one bit away
       - ``mapping``, phase 22
     * - port scheduler 1: the leaf stage takes the stale set bucket as set
       - one or two cycles on one decision (see below)
       - not caught
     * - port scheduler 1: the middle stage stays a cycle on a last leaf word 8 or 9
       - a gap in a run of one-entry buckets
       - ``workload``, round 4

  Changes to the RTL between the runs moved two more mutants into the draw, both in the per-flow
  old marking of lanes 0 and 2 (flow never marked old, flow's valid bit cleared by any write). The
  all-flow phases of ``old_tags`` catch them. The figures after are from a run at ``TAG_WIDTH`` 20
  (526 seconds at four threads).

  With the idle-port event trials in the ``workload`` run and the limits of 15 and 21 cycles, the
  mutant check passed again (419 seconds at six threads, ``TAG_WIDTH`` 20), with the one survivor
  in port scheduler 1's search (``set_valid`` stuck at 1). That mutant only delays a decision by a
  cycle while inserts are still in flight as the calendar runs empty, where the specification
  bounds neither latency nor rate, so no test from the ports can see it.

  ==============================  ===============  ===============
  mutant check                    before           after
  ==============================  ===============  ===============
  all modules (bar 26 of 30)      26 of 30         29 of 30
  control logic (bar 14 of 20)    19 of 20         20 of 20
  ==============================  ===============  ===============

  With the scenarios below for the tag engine, the top-level check gives the same result (744
  seconds at three threads), with the same survivor.

- The tag engine's own mutant check (``signoff run signoff/tag_engine.toml --only
  lock,design,bench,mutants -j 3``) draws its mutants in ``tag_engine`` alone and runs the same
  bench. With the earlier scenarios it caught 21 of 30 (bar 85%). The new phases answer six of
  the nine survivors and three of the four in control logic:

  .. list-table::
     :header-rows: 1
     :widths: 40 34 26

     * - survivor (draw as it stood)
       - what it changes at the ports
       - caught by
     * - lanes 1 and 3: the quarter flag of a flow is written by the flow one bit away (bits 0
         and 4 of one flow number)
       - a last tag of that flow stays valid after its quarter was marked old, and later looks
         ahead of V
       - ``old_tags``, phase 4
     * - lanes 1 and 2: every quarter flag is written at the flow one bit away (bits 3 and 0)
       - the same, for every flow
       - ``old_tags``, phase 4
     * - lanes 0 and 1 (control): the quarter flag of one flow is never written
       - the same, for that flow
       - ``old_tags``, phase 4
     * - lane 0 (control): the quarter flag of flow 53 is also written while the lane's last
         item was a weight write of flow 53
       - a waiting last tag of flow 53 is marked old while it is still ahead of V, so its next
         event starts at V
       - ``old_tags``, phase 5
     * - lane 2: the partial product of length bit 7 and weight bit 12 is lost
       - a product from 2^19 to 2^20 - 1 with both bits set comes out small instead of saturated
       - ``mapping``, phase 26
     * - lane 3: a carry into bit 7 of the clamp bound where V has bit 6 set and the bound and
         the product have it clear
       - an ahead lead up to 127 below the largest unclamped lead is clamped to ``HORIZON``
       - ``mapping``, phase 27

  ==============================  ===============  ===============
  tag engine mutant check         before           after
  ==============================  ===============  ===============
  all modules (bar 85%)           21 of 30         27 of 30
  control logic (bar 70%)         16 of 20         19 of 20
  ==============================  ===============  ===============

  The run after took 322 seconds at three threads. The four mutants that survive change nothing
  that a port can show, for the reasons under What is not checked.

- The port scheduler's own mutant check (part of ``signoff run signoff/port_scheduler.toml``) draws
  in ``port_scheduler`` alone. On the RTL with the rule for passed inserts (runs ps15 and ps16)
  it caught 27 of 30 (two more proved equivalent) and 19 of 20 in control logic (one more proved
  equivalent). The survivors:

  .. list-table::
     :header-rows: 1
     :widths: 40 34 26

     * - survivor (draw as it stood)
       - what it changes at the ports
       - caught by
     * - control: in the leaf stage's count of candidates, one pair counts as a second
         candidate whenever the next pair holds one
       - a leaf word with a single candidate at position 2 or 3 (or 6 and 7, 10 and 11, 14 and
         15) holds the leaf stage a second cycle, so such a run of one-entry buckets gives one
         decision every two cycles (112 in 218)
       - ``leaf_positions`` (each of the four forms, built by hand)
     * - leaf group 3's clock gate clocked on the inverted clock
       - not studied
       - not caught
     * - the next-pointer macro's read enable stuck at 1
       - nothing: the reads it adds are never used
       - cannot be caught at the ports
     * - bit 10 of the mask that clears a bucket in the leaf word being loaded stuck at 1
       - not studied; the bucket is cleared only when it was the current one, which the leaf
         stage drops when it is handed on again
       - not caught

  With ``leaf_positions`` the check of run ps16 caught 20 of 20 in control logic (one proved
  equivalent), and the same three survivors stand in the whole draw.

- The top-level draw of run top27c left two survivors. One is the leaf stage's ``set_valid`` in
  port scheduler 1, described under What is not checked. The other, in control logic, is
  ``earlier`` stuck at 1 in port scheduler 0's ``pop_below_insert`` for the fourth queue slot
  alone. It decides only which of the insert and the fourth entry a full queue displaces, so it
  moves where the walk restarts. By reasoning, not by a run, the displaced insert is then found
  again and sorts ahead of the fourth entry, which waits until the leaf frontier has passed it,
  so the order of decisions stays the same. ``late_insert_order`` catches the mutant where it
  reaches every slot, and no run catches the fourth-slot form.


Reset check in four-state simulation
------------------------------------

``tb/reset_x_check.py`` compiles the RTL, the macro models and the kit's sequential cell models
(read in place from the installed flow) with ``tb/reset_x_check.sv`` in Icarus, holds
``core_rst_n`` low for ten cycles with every input defined, and fails if any ``event<p>_ready``,
``decision<p>_valid`` or ``credit<p>_ready`` is unknown in the 300 cycles after reset. Icarus reads
the RTL with its assertions switched off (``-gno-assertions``), and the script keeps its build and
logs in ``build/bench/reset_x/``.

::

   python3 tb/reset_x_check.py                # RESET X CHECK PASS, exit 0
   python3 tb/reset_x_check.py --bad-input    # reset never asserted: RESET X CHECK FAIL, exit 1

The second form leaves ``core_rst_n`` high from the start. On the current RTL it reports 298 cycles
with unknown outputs, which shows that the check can fail.


What is not checked
-------------------

- In random traffic the bench predicts only the buckets of events that meet no decision (17 and
  22% of the filings in the random runs, 10% in the backpressure run, where decisions wait in the
  FIFO for long periods, and none on port 3, whose twelve flows are all filed before its held
  credits run out). An event accepted behind a request that waits for an earlier response is not
  predicted either, because it stays at the event input while decisions may move V and C. Buckets of events that race a decision are free within the
  order bound and are not checked. Exact buckets are checked only in bits [6:0], which the
  decision word carries. The lap count of the order check and of the bucket model is inferred from
  those seven bits, which is why both need ``HORIZON`` at most 63.
- The remaining mutant survivor makes the leaf stage hand on the current bucket again when the
  walk restarts after the calendar ran empty and the last insert went into that bucket. The
  bucket is dropped as equal to C, but the found slot is taken for a cycle, so an insert that
  arrives then joins the lookahead queue instead of being sent at once, and its decision leaves
  one or two cycles later. The idle-port event trials do not catch it, and a copy of the RTL with
  the fault in all four port schedulers gives the same latency in all 192 trials. While the
  calendar is empty the walk restarts at C in every cycle, so no stage holds a word, and once the
  trial's insert has set its bit the stale bucket is that set bucket. The fault shows only when
  inserts are in flight as the calendar runs empty. In the ``config`` run it delays one decision
  of port 0 by a cycle (flow 207, 15 cycles after its event at cycle 20,833, with seven flows
  still owed decisions), where the specification bounds neither the latency nor the rate.
- Four tag engine mutants survive because the ports cannot show them:

  - Lane 3 ``state_tag_hit`` and lane 1 ``finish_forward`` stuck at 0 remove the forwarding of a
    last tag from one flow event to a later event of the same flow four stages or one stage
    behind it in the lane. A flow's next event with the backlog flag set may only follow its
    decision. The lane sends the insert of an event only after that event has written its state
    word, so the next event of the flow reaches the lane long after the write. Traffic that
    breaks the backlog rule leaves the calendar undefined until reset, and reset rewrites every
    state word.
  - Lane 1 ``write_quarter[0]`` stuck at 0 makes a tag written in the cycle of a quarter clear
    test the even quarter below an odd one. The two differ only when V enters exactly one of
    them. A tag is written one cycle after it is computed, so it lies at or ahead of the V
    before the move and less than two quarters ahead of it. A move that clears quarter q - 1
    and not q leaves a tag in q behind the new V, and the next move into q + 2 marks it old
    before the modulo comparison could take it for ahead. A move that clears q and not q - 1
    starts in quarter q + 1, where no tag in q can be computed.
  - Lane 2 ``init_address[5]`` inverted at the register output (control) is equivalent. The
    counter then writes the odd addresses in order and the even ones with bit 5 flipped, which
    still covers all 128 words of each macro, and it reaches all ones after the same 128 cycles,
    so every flow gets the same state and ``event<p>_ready`` rises in the same cycle. The proof
    does not finish within its minute, because the difference would lie 128 cycles deep. The
    reset run files every flow after initialization, which would show a word left unwritten.
- The outcome of an insert that races a bucket's last decision is free within the order bound, so
  the insert race checks only exactly-once delivery and the bound, and prints the order it saw.
- That ``credit<p>_ready`` falls exactly when 10 credits are held is not visible at the port; the
  audit checks 10 to 16 held.
- The 28-bit wrap of the counters, the scan chains and the gate-level behaviour are left to other
  checks.
