Design plan
===========

The packet scheduler subsystem schedules four egress ports of the traffic manager. The tag engine
turns each flow event from the queue manager into a finish tag and a calendar bucket, and the port
scheduler of that port files the flow in a calendar of 2,048 buckets. Each transmit credit lets a
port scheduler send one decision back to the queue manager, and each decision returns its bucket
to the tag engine as the port's virtual time. Ports, words, registers and scheduling rules are
fixed in the Interface specification. This plan gives the structure behind them, and the sizes and
margins that the implementation is built to.

Everything runs on one clock, ``core_clk``, at 892.9 MHz (1,119.9 ps) in the ASAP7 kit of the
installed flow. The finish-tag width ``TAG_WIDTH`` is the one sizing parameter.


Levels
------

===============  ====================  ========================  ==========  =================  ============================
level            module                instances                 cells,      cells, first       macros
                                                                 plan        synthesis
===============  ====================  ========================  ==========  =================  ============================
top              ``packet_scheduler``  1                         10,000      9,110              none of its own
tag engine       ``tag_engine``        ``u_tag_engine``          20,000      40,467             8 x ``fakeregfile_128x64``
port scheduler   ``port_scheduler``    ``u_port_scheduler_0``    21,000      29,041             4 x ``fakeregfile_128x64``
                                       to ``_3``                 each        each               and 1 x ``fakeregfile_64x64``
subsystem                                                        114,000     about 166,000      28
===============  ====================  ========================  ==========  =================  ============================

Both partitions are hardened and placed at the top as abstracts, the port scheduler four times.
Every macro sits behind its wrapper (``sram_128x64_1r1w`` or ``sram_64x64_1r1w``), and both of its
clock pins take ``core_clk``.

The first synthesis (slow corner, before scan) is well above the plan's cell counts, the tag engine
by a factor of two. Its 5,456 flops are close to the 5,300 planned, so the growth lies in the
combinational logic, about half of it in the old-tag flags (Tag engine, Size and timing). The port
scheduler has 2,837 flops against 2,800 planned. The top figure comes from a synthesis of the
top alone with the partitions as black boxes (Top level, Size). The partition outlines below
follow the synthesized areas.


From event to decision
----------------------

A flow event enters at the west edge, crosses the tag engine lane of its port, and reaches the
port scheduler as an insert (flow and 12-bit bucket). A credit enters at the east edge and lets
the port scheduler send the head of its current bucket. The decision leaves at the west edge, and
a copy of its bucket goes back to the lane as virtual time. Every bus between two partitions, or
between a partition and the edge logic, is registered at both partition ports and once on the
top between them (a bus station).

Top
~~~

The edge logic of each port sits in the west strip, apart from the credit input in the east
strip. The Top level note gives its modules.

- The event input holds a pin register and a two-entry skid buffer, so that ``event<p>_ready``
  comes from a flop.
- The steering sends a flow event with the backlog flag set to lane p. A flow event with the flag
  clear is counted and goes nowhere, and configuration packets go to the configuration decode.
- The configuration decode keeps ``SHIFT``, ``HORIZON`` and the counters of its port, passes
  weight writes to the lane in the slot of an event, and holds a shift or horizon write for the
  16-cycle settling time and the idle check.
- The decision output holds an eight-entry decision FIFO, a response register of its own beside
  it, and the pin register. When a decision and a response both wait, they take the pin register
  in turn. A configuration packet waits at the event input while a response of its port has not
  left, and the flow events behind it wait too.
- The credit input at the east edge is a pin register.
- Bus stations stand in the channels, and the reset registers near the south edge.

Tag engine
~~~~~~~~~~

Four lanes, one per port, each owning 256 flows. A flow's state word (last tag, inverse weight,
head length) lives in one of the lane's two ``fakeregfile_128x64`` macros, chosen by flow bit 7.
A lane accepts one event per cycle and never stalls. After the lane's input register the event
takes six steps.

====  ========  ==================================================================================
step  stage     work
====  ========  ==================================================================================
1     read      The state word arrives from the macro, and the last tag and weight are replaced by
                any newer value still in the pipeline.
2     state     First half of length x inverse weight.
3     multiply  Second half, saturated at 2^(``TAG_WIDTH`` - 1) - 1.
4     finish    Start tag (the last tag if valid and ahead of ``V``, otherwise ``V``), clamp to the
                horizon, finish tag.
5     write     State word and flags written. The bucket is the new last tag shifted right by
                ``SHIFT``, 12 bits with the lap bit.
6     insert    Insert bus driven from flops.
====  ========  ==================================================================================

Since ``V`` keeps its low ``SHIFT`` bits at zero, the bucket read off the stored tag equals
``V``'s bucket plus the clamped offset, so no separate adder is needed. The start tag is formed in
the finish stage, where two back-to-back events of one flow still see each other's tag.

Weight writes ride the same pipeline in the slot of an event, so the macro's write port never sees
two writers. Each lane also keeps, in flops, a valid bit and the top two bits of every flow's last
tag (768 flops). When ``V`` moves into a new quarter of the tag range, every quarter entered or
passed over in that step is cleared, which marks old every flow whose last tag lies two quarters
behind it. An applied shift rescales ``V`` to its 12-bit bucket at the new shift and marks every
last tag of the port old, so that the lane and the port scheduler keep the same bucket numbers.
After reset each lane writes the default state word to all 256 flows (both macros at once, 128
cycles) before its ``event_ready`` rises.

The Tag engine note gives the stage registers, the forwarding paths and the flag logic.

Port scheduler
~~~~~~~~~~~~~~

The calendar is a bitmap tree of radix 8, 16 and 16 (root 8 bits, middle 8 x 16, leaf 128 x 16),
all in flops, because the leaf takes a set and a clear in every cycle. The bucket lists live in
the macros: heads and tails (two ``fakeregfile_128x64`` each, eight 8-bit pointers to a word) and
the next pointer of each flow (``fakeregfile_64x64``). A successor bit per flow (256 flops) tells
whether a flow has a next entry.

- Insert, two stages. The first takes the effective bucket (``C`` when the bucket is behind it,
  with ``C`` as it will stand after this cycle's decision) and reads the bucket's tail and leaf
  word. The second commits the insert after this cycle's decision. It links the flow behind the
  old tail (next pointer, successor bit, tail) or opens the bucket (head and tail), and sets the
  leaf, middle and root bits. If the decision of that cycle empties the bucket, the bucket is
  reopened with the inserted flow as its head.
- Search, three stages. The root, middle and leaf stages each walk their own level and hand one
  word or bucket a cycle to the next through two-entry queues, wrapping past bucket 2,047 but
  never running beyond ``C`` + 2,048. The leaf stage reads a found bucket's head pointer in the
  same cycle, and the bucket joins a lookahead queue of four entries with its head known. Each
  frontier is 12 bits wide and counts its laps. The walk parks at ``C`` while the calendar is
  empty and otherwise continues from its frontier. A bucket equal to ``C``, or to one in the
  queue, is dropped before it joins.
- Dequeue. A decision is armed while the port scheduler holds a credit and a free decision entry.
  It sends the head of ``C``, which waits in a register. If the flow has a successor, the next
  head is its next pointer, read the cycle before. Otherwise ``C`` closes, its leaf bit is
  cleared (the parents follow when their words empty), and the next bucket and its head come from
  the lookahead queue. This gives one decision a cycle, also through a run of one-entry buckets.

Inserts that miss the walk are handled as follows.

- An insert into an empty bucket behind the leaf stage's frontier (a bucket that the leaf stage
  has handed on or scanned past) keeps its own bucket. It is placed in sorted order in the lookahead
  queue. If the queue is full, its last entry is displaced, every item that the stages hold is
  dropped, and the walk restarts from the displaced bucket or from the leaf frontier, whichever is
  lower, so no bucket is skipped and the displaced one is found again.
- An insert into an empty bucket ahead of the leaf stage's frontier, in space that a stage has
  passed as empty (outside the part of each item that its stage has still to walk, and behind the
  root frontier), is passed. It joins the lookahead queue in sorted order, like a late insert,
  when the walk hands on one bucket at most before reaching it, that is when the leaf item holds
  one candidate bucket at most and the next item that a stage holds, if any, starts beyond the
  insert. Any other passed insert rewinds the walk. The root frontier moves back to the insert's
  bucket, and the items that the stages hold beyond it are dropped and found again. A rewind never
  drops the item that the leaf stage loads in its cycle, so the leaf stage keeps handing on
  buckets. The walk thus still hands on every bucket once and in order.
- A queue entry is sent only once the leaf frontier has passed its bucket, since the walk may
  still find a bucket before it. When the front entry waits in this way with the queue full, the
  leaf stage hands on into the full queue anyway, and the overflow restart above lets the walk
  pass the front. Queued inserts therefore never hold the port for good, though each can cost a
  cycle.
- An insert into a bucket that has just closed reopens it as the current bucket, ahead of the
  queue, with the new flow as its head.
- An insert behind the current bucket ``C`` is filed in ``C`` (Interface specification, Calendar
  order).

Virtual time sent back to the lane is the decision's effective bucket (12 bits). The lane expands
it to a tag, adding one to the bits above the bucket when the bucket has wrapped. The macros have
no room for each entry's full tag.

The Port scheduler note gives the forwarding between the tree levels and the stage registers.


Memories
--------

==============  ======================  =========  ===============  =================================  =================================
memory          macro                   count      words x bits     read port, per cycle               write port, per cycle
==============  ======================  =========  ===============  =================================  =================================
flow state      ``fakeregfile_128x64``  2 a lane   128 x 64         step 1 of one event                step 5 of one event or weight
                                                                                                       write, or one initialization word
bucket heads    ``fakeregfile_128x64``  2 a port   128 x 64         the bucket that the leaf stage     one insert into an empty or
                                                                    finds                              emptied bucket
bucket tails    ``fakeregfile_128x64``  2 a port   128 x 64         insert, first stage                insert, second stage
next pointers   ``fakeregfile_64x64``   1 a port   64 x 64          the flow sent in the next cycle    one insert into an occupied
                                                                                                       bucket (the old tail's entry)
==============  ======================  =========  ===============  =================================  =================================

Each macro therefore sees at most one read and one write in a cycle. A read and a write of one
address in one cycle return the old word, and the RTL forwards the new one. The counts fill the
macros exactly where the sizes allow:

- Heads: 2,048 buckets x 8 bits = 16,384 bits = 2 x 128 x 64. Tails the same.
- Next pointers: 256 flows x 16 bits = 4,096 bits = 64 x 64, four flows to a word, with 8 bits
  a flow spare.
- Flow state: 256 flows x 64 bits = 2 x 128 x 64. The tag takes bits [31:0] (``TAG_WIDTH``
  bits used), the weight bits [47:32] and the length bits [61:48].

A late insert or a reopened bucket needs no head read, because its head is the inserted flow.


Latency and throughput
----------------------

Credit to decision
~~~~~~~~~~~~~~~~~~

The specification allows 12 cycles from a credit accepted at the east edge to its decision at the
west edge, with a flow in the calendar and an empty decision path. Inside the port scheduler the
credit counter arms the dequeue, and the held head of the current bucket goes straight to the
output register. A decision that finds the FIFO empty goes straight to the pin register. The
registers on the path are these.

===  ======================================  ======================
no.  register                                place
===  ======================================  ======================
1    credit pin register                     east strip
2    bus station                             channel
3    ``credit_valid`` port register          port scheduler
4    credit counter                          port scheduler
5    ``decision_valid`` port register        port scheduler
6    bus station                             channel
7    decision pin register                   west strip
===  ======================================  ======================

Seven registers put the decision at the pin in cycle t + 7 for a credit accepted in cycle t, five
cycles inside the limit. The testbench measures the figure.

Decisions per 1,000 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage on both paths takes one item a cycle, so a port with credits, ``decision<p>_ready``
high and a calendar that does not run empty sends 1,000 decisions per 1,000 cycles. Three loops
could stall it, and each is covered:

- Free FIFO entries. A decision is sent at edge k (the port scheduler's output register), passes
  the station at k + 1, and frees its entry when it takes the pin register, which is registered
  at k + 2. The freed entry passes the station at k + 3 and the port scheduler's input register
  at k + 4, and is counted at k + 5. Five decisions in flight fit the eight entries, within the
  8-cycle loop that the specification allows.
- Credits. The counter holds 16 and lowers ``credit_ready`` once it reaches 10. At that edge three
  credits are still in the input path (pin register, station, port register), and the low level
  needs two more edges through the station and the pin register, so at most five more arrive
  (10 + 5 = 15, within 16). With credits offered every cycle the counter never runs dry.
- Event input. ``event<p>_ready`` comes from a flop, and the two-entry skid buffer holds the word
  in the pin register and the one accepted in the cycle ready falls.

An insert into an empty bucket among the first six nonempty buckets after ``C`` can cost a
cycle, when the queue entry or the rewind comes just as the queue runs out. After a rewind or a
restart the walk needs a cycle in each of the root, middle and leaf stages and one for the head
read before a bucket enters the queue again, four cycles, while the four entries of the queue and
``C`` hold up to five buckets to send. An insert with six or more nonempty buckets between ``C``
and it therefore finds the walk refilled before the dequeue needs it, and costs nothing, however
far ahead it lies. Sparse traffic with many inserts behind the search may stay slightly below
1,000, and a backlogged port is not affected.
The sustained workload of the testbench reports the lowest figure over the four ports, and the
target is 1,000.

Reordering bound
~~~~~~~~~~~~~~~~

A flow can be sent behind a flow with a higher effective bucket only when its insert is committed
after that decision has left the dequeue. Until then a late insert still takes its sorted place in
the lookahead queue. The specification bounds the window at 40 cycles from the event's acceptance
to the overtaking decision's transfer, not counting cycles in which the decision waits with
``decision<p>_ready`` low.

- Event to commit: pin register, station, lane input register, steps 1 to 6 (the last one is the
  insert port register), station, port scheduler input register, two insert stages. That is 13
  cycles.
- Send to transfer: output port register, station, pin register, and at most eight decisions
  ahead in the FIFO. That is 11 cycles.

13 + 11 = 24 cycles, 16 inside the bound. The margin covers an event that waits in the skid
buffer behind a configuration packet.


Clock, reset and modes
----------------------

- ``core_clk`` enters at the southwest corner. The modes are ``func`` (892.9 MHz) and ``shift``
  (scan shift at 100 MHz on the same tree, ``scan_enable`` = 1). Capture is timed in ``func``.
- ``core_rst_n`` is synchronous and active low. The top registers it twice and gives every level
  its own copy of the second register, so the top and all five partitions leave reset on one
  cycle. The ready and valid outputs at the edge also follow the raw pin, so they fall in the
  first cycle after ``core_rst_n`` falls.
- While reset is in force every ready and valid output is low. ``credit<p>_ready`` rises within
  8 cycles after ``core_rst_n`` rises. ``event<p>_ready`` waits for the 128-cycle initialization
  of its lane and rises within 160 cycles.
- Scan is full scan with location-ordered chains, four in the tag engine and two in each port
  scheduler, each inside its level. Top chain i (``scan_in[11:0]``, ``scan_out[11:0]``) passes tag
  engine chain i for i < 4 and port scheduler p's chain j for i = 4 + 2p + j, and then a segment
  of the top's own scan flops, which the top stitches after its first placement. The segments are
  cut by location and sized so that the twelve chains hold the same number of flops within one.
  The chains at the top pins must lie within 10% of each other (max - min against max), so that a
  shift takes no longer than the balanced length.
- Register banks with an enable are clocked through ``clock_gate`` (the kit ICG), whose test
  enable is tied to ``scan_enable``.


Floorplan
---------

Partition sizes
~~~~~~~~~~~~~~~

Each partition is sized for 53% utilization, counted as standard-cell area (scan flops included,
tap cells not) over the core less its macros and the channels between them, which stay free of
cells. The outline is the synthesized cell area, with 0.073 um² for each flop's scan twin
(``SDFHx1`` is 1.35 x 0.27 um against 1.08 x 0.27 um for ``DFFHQNx1``), over 0.53, plus the macros
and the channels (Partition flow, Floorplan). The macros are 8.36 x 33.6 = 280.9 um² (128x64) and
8.36 x 28.0 = 234.1 um² (64x64). The die adds 1.3 um on the east and west and 2.2 um on the south
and north.

===============================  ===============================  ===============================
item                             tag engine                       port scheduler
===============================  ===============================  ===============================
cells with scan flops            5,054 um²                        3,432 um²
placement area at 53%            9,536 um²                        6,476 um²
macros                           8 x 280.9 = 2,247 um²            4 x 280.9 + 234.1 = 1,358 um²
macro channels                   4 x 5.18 x 33.6 = 697 um²        2 x 9.07 x 33.6 = 610 um²
core                             12,519 um², 74.3 x 168.5 um      8,479 um², 100.7 x 84.2 um
die                              76.9 x 172.8 um                  103.2 x 88.6 um
===============================  ===============================  ===============================

Each partition takes the height that the outline of about 1.6:1 gives it and the width that it
needs at that height, at ``TAG_WIDTH`` 20. The estimate before synthesis was 57 x 166 um
and 96 x 76 um, from the planned flops at 0.365 um² and other cells at 0.10 um² each. The tag
engine's logic came out more than twice that estimate.

The top's own cells come to 1,531 um² at synthesis (Top level, Size), which needs 2,889 um² at
53%. The strips and channels hold 7,646 um² of rows (Floorplan note, Channels), so the top is
well inside its space, but the west strip fills up and part of the edge logic spreads into the
south channel and the north strip.

Outline and channels
~~~~~~~~~~~~~~~~~~~~

::

    north  +----+--------+-+------------------+-+------------------++
           |    |        | | port sched 2 MX  | | port sched 3 MX  ||
           | W  |  tag   | |  (macros north)  | |  (macros north)  |E
           |    | engine |A+------ middle channel, H-tree bar -----+|
           |    | lanes  | | port sched 0 R0  |B| port sched 1 R0  ||
           |    |  3..0  | |  (macros south)  | |  (macros south)  ||
           +----+--------+-+------------------+-+------------------++
           clk   south channel (clock lead, reset, scan)

The outline is 315.8 x 196.0 um (1.611:1), set by the partitions and the channels between them
(Floorplan note, Outline).

- Across: west strip 14.1, tag engine 76.9, tag channel 6.0, port scheduler 103.2, column channel
  4.0, port scheduler 103.2, east strip 8.4. That is 315.8 um.
- Up: south of the array 3.5, port scheduler 88.6, middle channel 12.0, port scheduler 88.6,
  north of the array 3.5. That is 196.0 um. The tag engine is centred on the middle channel's
  line, which leaves 11.5 um under it and 11.7 um over it.

Release 1.0 was 323.1 x 190.1 um (1.70:1), with a tag engine of 79.9 x 166.3 um and port
schedulers of 105.4 x 86.4 um. The partitions were reshaped at the same area for release 1.1, and
the change was reviewed (Design review, cases O1 to O6).

==================  ===========  ==============================================================
channel             width (um)   use
==================  ===========  ==============================================================
west strip          14.1         edge logic of the four ports and the lane stations (a placement
                                 strip at the outline, not a channel)
south channel       11.5         clock lead on M6, reset and scan pins, decisions of ports 0 and
                                 1 around the tag engine
north strip         11.7         decisions of ports 2 and 3 around the tag engine
tag channel         6.0          lane 0 and lane 2 buses, decision buses between the middle
                                 channel and the south channel or north strip, their stations
column channel      4.0          lane 1 and lane 3 buses into port schedulers 1 and 3, clock
                                 lead on M7 up to the root
middle channel      12.0         H-tree bar, lane 1 and lane 3 stations, credit stations, the
                                 port schedulers' bus pins
south and north     3.5, 3.5     the top's grid, the clock lead under the array, reset and scan
of the array                     pins of the port schedulers
east strip          8.4          credit pins and credit input registers
==================  ===========  ==============================================================

Every plain channel is 12 um or less. The top has no horizontal signal layer above a partition (M7
is vertical), so no top signal crosses the tag engine sideways. The decision buses (17 bits a port
after the station, with ``decision_free`` back) therefore run around it, ports 0 and 1 through the
south channel and ports 2 and 3 through the north strip. That is 36 bits in a channel of 11.5 um,
which offers 180 M6 and 240 M4 tracks (pitches 0.064 and 0.048 um) less the grid and the clock
lead. Channel widths are set by station placement and the top's grid rather than by tracks.

Macro placement
~~~~~~~~~~~~~~~

The macros' signal pins lie on M4 along the long west edge (210 pins on the 128x64, 208 on the
64x64, at x = 0 in the kit's LEF). The macro is obstructed on M1 to M3, and on M4 except 0.1 um at
each long edge, so a pin must face a channel or logic, never another macro. M5 and M6 are free
over the macros. Orientations are R0 (pins west) and MY (pins east).

- Port scheduler: one row along the south edge of the abstract, west to east MY 128x64, channel,
  R0 128x64 (head pair), MY 128x64, channel, R0 128x64 (tail pair), MY 64x64 with its pins facing
  the logic. The row is 5 x 8.36 + 2 x 9.07 = 59.9 um wide and 33.6 um tall, and the logic lies
  between it and the middle channel. The south row of the array is placed R0 and the north row
  MX, so every port scheduler keeps its macro row on the outer edge.
- Tag engine: two columns of four on the west side, both MY, with a 5.18 um channel between them.
  Each lane's pair stands side by side in its own band of 166.3 / 4 = 41.6 um, lane 0 at the
  south. The inner column's pins face the logic, and the outer column's face the channel.

The shared channel of a port scheduler pair is derived from the pins:

- Signals leave toward the logic, which lies north of the row, so they run on vertical M5 (pitch
  0.048 um), either in the channel or over a macro after a hop on M6 (pitch 0.064 um).
- Over a macro there are 8.36 / 0.048 = 174 M5 tracks. Three quarters of them (130) are counted
  for signals. The rest go to the M5 straps over the macro (pairs at a 2.7 um pitch) and to the
  vias down from M6 (estimate).
- M6 over a macro offers 33.6 / 0.064 = 525 tracks for the hops, against 210 pins.
- Each macro of the pair thus sends 210 - 130 = 80 signals up the channel, 160 in all, which need
  160 x 0.048 = 7.7 um. With 0.6 um on each side for pin access and the M4 to M5 vias, the
  channel is 9 um (9.07 on the placement grid).

In the tag engine the outer column's signals cross the inner column on M6 (525 tracks over a
macro against its 210 pins), so its channel needs only pin access and short M5 jogs to the M6
tracks. The pins stand 0.144 um apart and the M6 tracks 0.064 um, so every pin has a track of its
own within 0.032 um of its height. The channel stays at about 5 um (5.18 on the grid) so that it
also holds a pair of M5 straps. The global route confirms both channels (no overflow at the macro
channels).

Pins
~~~~

- West edge: 208 stream pins on M4, each port in its own quarter (47.5 um), port 0 at the south,
  in the queue manager's order (``event<p>_valid``, ``event<p>_data[31:0]``, ``event<p>_ready``,
  ``decision<p>_valid``, ``decision<p>_data[15:0]``, ``decision<p>_ready``). The 52 pins of a port
  span 51 x 0.768 = 39.2 um of their quarter.
- East edge: ``credit<p>_valid`` and ``credit<p>_ready`` on M4, in the middle of each quarter.
- South edge, from the southwest corner eastward on M5: ``core_clk``, ``core_rst_n`` and
  ``scan_enable``. Each ``scan_in`` and ``scan_out`` pin lies below its partition's own scan pin.
- Tag engine: event and configuration inputs on the west edge beside their lane's band, inserts
  out and virtual time in on the east edge around the middle channel's line, and its clock pin on
  the east edge in that line.
- Port scheduler (as placed R0): inserts and virtual time on the west edge above the macro row,
  decisions, credits and ``status_empty`` on the north edge toward the middle channel, reset and
  scan on the south edge east of the row, and the clock pin on M6 at the centre.

Routing layers are M2 to M6 in the partitions and up to M7 at the top, with M8 and M9 for power.
The Partition flow note gives the pin groups.


Clock tree
----------

The H-tree is a script that make reruns. Vertical segments run on M7 (also over partitions), and
horizontal segments on M6, only in channels.

- Lead: from the pin at the southwest corner east along the south edge on M6 to the column
  channel (210.1 um), then north on M7 to the root at the centre of the port scheduler array
  (94.9 um), 305 um in all.
- H: the bar runs along the middle channel on M6, 54.7 um to each column's centre, and M7 drops
  of 48.9 um reach each port scheduler's centre pin, so each arm is 103.5 um. The tag engine's pin
  lies on its east edge near the bar's line, 115.5 um from the root.
- Taps: one per partition, five in all. The top's own registers hang on a sixth branch that clock
  tree synthesis builds and balances to the partitions' flops.
- Macro clock pins hang on the register tree after clock tree synthesis, not on a tree of their
  own.

A repeated M7 or M6 segment costs about 0.40 ps/um at SS (``BUFx12f`` every 100 um driving 15 fF
of wire, from the kit's SS Liberty and the flow's layer RC). The budget below is an estimate until
the first clock tree run.

=======================================  ==========================================
item                                     figure
=======================================  ==========================================
longest pin-to-tap wire                  305 + 115.5 = 420.5 um
repeated wire                            420.5 x 0.40 = 168 ps
root split and tap drivers               2 x 30 = 60 ps
lead and H-tree                          about 230 ps
left for the partition trees             595 - 230 = 365 ps
common partition target latency          about 260 ps, set by the tag engine
insertion delay                          about 490 ps against 595 ps
=======================================  ==========================================

The tag engine's tree starts at an edge pin and reaches flops up to 167 um away, so its own
latency is the longer one. The port scheduler trees are built to the same target latency so that
the skew across the subsystem stays in budget.

- Tap spread, at most 25 ps at SS and FF. The four port scheduler arms are equal. The tag engine
  arm is 12.0 um longer (about 5 ps), and its driver is sized to match. 5% OCV on the uncommon
  arms (about 75 ps of wire and driver) adds about 4 ps.
- Skew, at most 100 ps at any pair of flops. The tap spread takes 25 ps, each partition tree's own
  skew 40 ps, and a partition's distance from the common target 35 ps.


Partition port budgets
----------------------

Every partition port is registered. In ``func`` each partition is timed with 700 ps of input and
output delay, so a port path has 1,119.9 - 700 = 420 ps inside the partition. With the 35 ps
setup uncertainty that leaves 385 ps for the port register's clock to output (about 100 ps at SS)
and the wire to the pin, which any register in the partition meets. Port registers still stand
near their pins, for hold.

The top owns the other 700 ps, between a partition pin and a station.

- Partition output to station: 700 ps, less the station's setup (30 ps) and the clock difference
  between the two registers (25 ps tap spread and 25 ps inside the partition), is 620 ps, or 590
  ps after 5% OCV.
- Station to partition input: 700 ps, less the station's clock to output (100 ps) and the same
  50 ps of clock difference, is 550 ps, or 524 ps after OCV.

A repeated signal wire on M5 to M7 costs about 0.75 ps/um at SS (``BUFx4`` every 200 um, estimate),
so a leg reaches about 524 / 0.75 = 700 um. The longest bus in the floorplan, a decision from port
scheduler 3 around the tag engine to the west strip, runs about 340 um, 185 um before its
station in the tag channel and 155 um after it. One station per bus is therefore enough everywhere, and the margin goes to hold, detours
and the repeaters' slew. The budgets count from the mean clock arrival at the registers.


Power
-----

- Each partition has M1 rails doubled on M2, M5 straps over the cells and over the macros (whose
  supply bars are on M4), and M6 straps that are also its power pins.
- The top has M1 and M2 rails and M5 and M6 straps in the strips and channels, M7 straps over
  everything that land on the partitions' M6 pins, and an M8 and M9 mesh. The feed points are on
  M9, whose straps stand at the bump pitch of 50.4 um per rail, so every bump lands on a strap.
- IR drop is limited to 3% per rail, and the drops of the two levels add, so the limit is shared
  out as 1% inside each partition and 2% at the top. At 0.63 V that is 6.3 mV and 12.6 mV.
- Macro power for the analysis is 2.0 mW per ``fakeregfile_128x64`` and 1.2 mW per
  ``fakeregfile_64x64`` (estimates). A port scheduler's macros draw 4 x 2.0 + 1.2 = 9.2 mW, the
  tag engine's 8 x 2.0 = 16 mW, and all 28 macros 4 x 9.2 + 16 = 52.8 mW, which is 84 mA at
  0.63 V through the top's mesh before any standard cell.
- The kit's macro Liberty charges 1.345 pJ on each edge of both clock pins, which is
  4 x 1.345 pJ x 892.9 MHz = 4.8 mW, plus 0.13 mW of leakage, per macro. Sign-off adds the
  estimate to that, so make derives run-time copies of the macro views with internal power and
  leakage removed and timing unchanged. Each macro then counts exactly its estimate.


Timing plan
-----------

=================  =========================  ==================================================
check              corner                     margins
=================  =========================  ==================================================
setup              SS, 0.63 V, 100 C          5% OCV on cells and nets, 35 ps uncertainty
hold               SS, and FF 0.77 V 0 C      5% OCV on cells and nets, 10 ps uncertainty
macros             typical view only          10% derate at every corner
=================  =========================  ==================================================

The kit's macro Liberty gives a read of 218 ps and a setup and hold of 50 ps on every input, so
with the derate a read takes 240 ps and an input needs 55 ps. The tightest macro loop is the next
pointer (read data to the next read address), which leaves 1,119.9 - 240 - 55 - 35 = 790 ps for
about 300 ps of logic.

For logic between flops the cycle leaves about 1,119.9 - 35 - 100 - 30 = 955 ps, or about 910 ps
after OCV, which is 16 to 20 gate levels of 45 to 57 ps. The tag engine's multiplier takes two
stages, and the start, clamp and finish tag one. That stage's forwarding loop is the tightest path
of the tag engine (Tag engine, Size and timing).

Hold is the known risk on the buses between neighbours, and hold buffers must stay under 8% of
cell area at each level.

- A station's clock to output at FF is about 42 ps (``DFFHQNx1``). Against 10 ps uncertainty, the
  flop's hold and up to 45 ps of clock difference, a short leg needs two to four ``BUFx2`` (about
  17 ps each at FF) a bit. At the top about 370 bits enter a partition from a station (70 a lane
  and 23 a port scheduler), which at three buffers of 0.073 um² is 81 um², 5.3% of the top's
  1,531 um².
- A macro input needs 55 ps of hold at every corner, because its view does not speed up at FF.
  A driving flop gives about 42 ps, so each input pin needs one or two buffers. The tag engine has
  8 x 144 = 1,152 such pins, which at 1.5 buffers is 126 um², 2.3% of its cell area. A port
  scheduler has 4 x 144 + 142 = 718, which is 79 um² or 2.3%. If the first clock tree run shows
  more, the macro clock pins take an earlier point of the tree.
- SLVT is limited to 25% of cells at each level, checked by the project's own script.


Sizing parameter
----------------

``TAG_WIDTH`` is 20, set after the first synthesis from the accepted range of 20 to 28. It is set
once in ``scheduler_pkg``, and no hardened block overrides it. Every level came out above its
estimate at the first synthesis (about 162,000 cells for the subsystem at 20 bits, against
114,000 planned), so the smallest width comes nearest the planned size. The port scheduler and
the top do not depend on it.

- The shift is limited to ``TAG_WIDTH`` - 12, so a full calendar (2^11 buckets of 2^shift) spans
  at most 2^(``TAG_WIDTH`` - 1), half the tag range, which the modulo comparison needs.
- The tag field of the state word is 32 bits, so every accepted width fits.
- The width moves only the tag engine (``V``, the tag registers of each stage, and their adders
  and comparators). Insert and virtual-time buses stay 12 bits, the port scheduler does not
  change, and neither does throughput.
- Synthesis at 20, 24 and 28 bits gives 36,935, 38,502 and 39,651 tag engine cells and 5,300,
  5,460 and 5,620 flops (Tag engine, Size and timing). Each bit thus costs about
  (39,651 - 36,935) / 8 = 340 cells and 40 flops, so 20 bits save about 1,570 cells against 24,
  4% of the tag engine and 1% of the subsystem.


Integration notes
-----------------

- The backlog flag is read as follows. Set, it reports a head packet for a flow that is not in
  the calendar. Clear, it reports that the flow is empty, which is counted and changes no state
  and files nothing. This meaning must be confirmed with the queue manager's owner before the
  queue manager relies on it.
- The queue manager must not report a flow with the flag set while that flow is in the calendar.
  The subsystem does not detect it, and the port's calendar is undefined from then until reset.
- The west edge follows the queue manager's pin order with port 0 at the south. The clock comes
  from the chip's distribution at the southwest corner.


RTL freeze
----------

The RTL was frozen at commit ``5d64798``. The first full pass built
every level from it to GDS and ran sign-off at each level, and no report of that pass calls for a
change to the logic. Later RTL changes need a reason from a report, a review or a failing test,
and each is listed here with that reason.

- Scan ports of the tag engine and the top. The scan check of the first full pass found the
  chains at the top pins 53% apart (1,247 to 2,650 flops), against the 10% of the scan plan,
  because the tag engine's two chains were twice as long as a port scheduler's and the top's own
  two were shorter still. No split that keeps every top chain inside one level comes within 10%.
  The tag engine now has four chains (``scan_in[3:0]``, ``scan_out[3:0]``), which the top connects
  to its own ``scan_in[3:0]`` and ``scan_out[3:0]``. The top's chains 0 and 1 are gone, and its
  scan flops are stitched as segments at the ends of the twelve chains. The functional logic is
  unchanged.
- Successor search. An insert into an empty bucket that the root or middle stage had passed waited
  in the lookahead queue until C reached it, and a few flows filed far ahead cost a run of
  one-entry buckets up to a third of its decisions. Such an insert now rewinds the walk to its
  bucket (Design review, cases W1 to W7; the testbench's ``far_inserts`` and ``backlog_groups``).
- Reset of one to three cycles. The checks now rest for 8 cycles after every cycle of reset, and
  the edge ready and valid registers stay low until the level reset that the pulse starts has
  ended, since they had risen before the levels were reset (``short_reset``).
- Settle of shift and horizon writes. It restarts on weight writes too, since a weight write just
  before the decision refused the write or met its apply in the lane (``weight_then_shift``).
