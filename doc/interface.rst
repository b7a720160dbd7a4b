Interface specification
=======================

The packet scheduler subsystem serves four egress ports (port 0 to 3) of the traffic manager.
For each port the queue manager reports the head packet of each of 256 flows on an event stream.
The subsystem gives every such flow a finish tag, files it in a calendar of 2,048 buckets, and sends
one decision (the flow whose head packet goes next) for every transmit credit that the port's egress
MAC returns. Configuration packets travel on the same event streams and are answered on the
decision streams.

Everything runs on one clock, ``core_clk``, at 892.9 MHz (period 1,119.9 ps). All streams are
valid/ready: a transfer happens in a cycle in which both valid and ready are high at the rising
edge. The finish-tag width is ``TAG_WIDTH`` bits (20 as built, see the plan).


Top-level ports
---------------

``p`` is the port number, 0 to 3. Every output is driven from a flop.

=====================  =========  =====  ====  ============================================
port                   direction  width  edge  use
=====================  =========  =====  ====  ============================================
``core_clk``           in         1      SW    the clock
``core_rst_n``         in         1      S     reset, active low, synchronous
``event<p>_valid``     in         1      W     event word offered
``event<p>_data``      in         32     W     event word
``event<p>_ready``     out        1      W     event word accepted
``decision<p>_valid``  out        1      W     decision or response offered
``decision<p>_data``   out        16     W     decision or response word
``decision<p>_ready``  in         1      W     queue manager takes the word
``credit<p>_valid``    in         1      E     one transmit credit
``credit<p>_ready``    out        1      E     credit accepted
``scan_enable``        in         1      S     scan shift
``scan_in``            in         12     S     scan chain inputs
``scan_out``           out        12     S     scan chain outputs
=====================  =========  =====  ====  ============================================

A valid output never falls, and its data never changes, until the transfer happens.
An input stream may drop valid or change data while ready is low.


Event word
----------

==========  ==========  ==================================================================
bits        field       meaning
==========  ==========  ==================================================================
[31:30]     kind        0 flow event, 1 configuration write, 2 configuration read, 3 reserved
==========  ==========  ==================================================================

Flow event (kind 0):

==========  ==========  ==================================================================
bits        field       meaning
==========  ==========  ==================================================================
[29:22]     flow        flow number, 0 to 255
[21:8]      length      head-packet length in bytes, 0 to 16,383
[7]         backlog     1: the flow has a head packet to schedule; 0: the flow is empty
[6:0]       reserved    ignored
==========  ==========  ==================================================================

Configuration write (kind 1) and read (kind 2):

==========  ==========  ==================================================================
bits        field       meaning
==========  ==========  ==================================================================
[29:26]     register    register number, see the register map
[25:18]     index       flow number for ``WEIGHT``, otherwise ignored
[17:16]     reserved    ignored
[15:0]      data        write data; ignored by a read
==========  ==========  ==================================================================

A word of kind 3 is consumed, answered with an error response and counted as a configuration error.

The backlog flag
~~~~~~~~~~~~~~~~

A flow event with the backlog flag set reports a new head packet for a flow that is not in the
calendar: a packet that arrives at an empty flow, or the next packet of a flow after that flow's
decision. The tag engine computes the finish tag, stores it as the flow's last tag and files the
flow. A flow event with the flag clear reports that the flow has become empty. It is counted, and it
changes no state and files nothing, so the flow keeps its last tag for its next packet.

The queue manager must not send a flow event with the flag set for a flow that is already in the
calendar, that is, between that flow's previous flow event with the flag set and its decision.
The subsystem does not detect this, and the port's calendar is undefined from then until reset,
because a flow has one next pointer.


Decision word
-------------

==========  ==========  ==================================================================
bits        field       meaning
==========  ==========  ==================================================================
[15]        response    0: decision
[14:8]      bucket      bits [6:0] of the bucket from which the flow was sent
[7:0]       flow        flow number
==========  ==========  ==================================================================

==========  ==========  ==================================================================
bits        field       meaning
==========  ==========  ==================================================================
[15]        response    1: configuration response
[14]        error       1: the request was refused and changed nothing
[13:0]      data        read data; zero for a write and for an error
==========  ==========  ==================================================================


Register map
------------

Every port has its own registers. A configuration packet acts on the registers of the port whose
event stream carries it, and exactly one response returns on that port's decision stream.

========  ==================  ======  ==========  ================================================
register  name                access  reset       contents
========  ==================  ======  ==========  ================================================
0         ``WEIGHT``          W       1           inverse weight of flow ``index``, 16 bits
1         ``SHIFT``           RW      4           bucket shift, 0 to ``TAG_WIDTH`` - 12
2         ``HORIZON``         RW      2047        largest bucket offset, 0 to 2,047
4         ``EVENT_COUNT``     R       0           flow events accepted, bits [13:0]
5         ``DECISION_COUNT``  R       0           decisions sent, bits [13:0]
6         ``CREDIT_COUNT``    R       0           credits accepted, bits [13:0]
7         ``ERROR_COUNT``     R       0           configuration errors, bits [13:0]
8         ``COUNT_HIGH``      R       0           bits [27:14] of the counter last read
========  ==================  ======  ==========  ================================================

Registers 3 and 9 to 15 do not exist. A request is refused, with the error bit set in its response,
when it reads or writes a register that does not exist, writes a read-only register, reads
``WEIGHT``, writes ``SHIFT`` with a value above ``TAG_WIDTH`` - 12, writes ``HORIZON`` with a value
above 2,047, or writes ``SHIFT`` or ``HORIZON`` while the port is busy (see below). Each refused
request, and each word of kind 3, increments ``ERROR_COUNT`` by one.

A read of ``SHIFT`` or ``HORIZON`` returns the value in bits [4:0] or [10:0] of the data field,
and zero in the other bits.

The counters are 28 bits wide and wrap. A read of register 4 to 7 returns bits [13:0] of that
counter and copies bits [27:14] of the same value into ``COUNT_HIGH``, so that a following read of
``COUNT_HIGH`` completes a consistent 28-bit value. ``EVENT_COUNT`` counts flow events of both
backlog values when they are accepted at the port. ``CREDIT_COUNT`` counts credit transfers at the
port. ``DECISION_COUNT`` counts decisions (not responses) when they leave the port.

A counter read returns the count as it stood when the read packet was accepted at the port, even
when the packet then waits behind a pending response. Every flow event, every refused request and every
word of kind 3 that the same port accepted before the read packet is included, and none accepted
after it. Whether a decision or a credit that crosses its port within 8 cycles before or after the read
packet is accepted is included is free.

A write of ``WEIGHT``, ``SHIFT`` or ``HORIZON`` applies to every flow event of the port accepted
after the write packet, and to none accepted before it.

Shift and horizon writes
~~~~~~~~~~~~~~~~~~~~~~~~

A write of ``SHIFT`` or ``HORIZON``, with a legal value or not, stalls the port's event stream
(``event<p>_ready`` low) from the cycle after its acceptance until it is decided. If the port is
idle when the write is decided, the write is applied and acknowledged. Otherwise it is refused
with an error response, ``ERROR_COUNT`` counts it, and the register keeps its value.

The port is busy while its tag engine lane holds a flow event with the backlog flag set or a
weight write, and while its calendar holds a flow. A flow leaves the calendar with its decision.
A write decided in cycle ``d`` is applied only when the decision of every flow filed before the
write crossed the port by cycle ``d`` - 5, or would have crossed by then had it not waited in the
decision FIFO (behind ``decision<p>_ready`` low or a response that took its turn).

The write is decided after a settling time of 16 cycles, counted from the later of the cycle in
which the write packet is accepted and the cycle in which the port's last earlier flow event with
the backlog flag set or weight write was passed on to the tag engine. Each such word therefore
restarts the settle. When the write is decided, every earlier word has left the lane and every
earlier flow event has reached the calendar, so a weight write never makes the write fail. A word
is passed on in the cycle after its acceptance, unless it waits behind a configuration packet
whose response has not left (see Response ordering). A configuration packet that waits in this
way is passed on in the cycle after the response of the packet just ahead of it crossed the port,
and a flow event behind it in the cycle after that packet. After the settle, the write also waits
until every earlier response of the port has crossed the port.

With ``decision<p>_ready`` high and every earlier word of the port passed on by the cycle in which
the write is accepted, ``event<p>_ready`` is low for exactly 16 cycles. A flow event or weight write passed
on ``x`` cycles after that cycle makes it 16 + ``x`` cycles.

When ``SHIFT`` is applied, the port's virtual time keeps its bucket number and is rescaled to the new
shift (the new virtual time is the 12-bit bucket number shifted left by the new shift), and the last
tags of all 256 flows of the port are marked old. This keeps the bucket numbering of the tag engine
and the port scheduler equal across the change.

Response ordering
~~~~~~~~~~~~~~~~~

Responses leave each port in the order of their requests. With ``decision<p>_ready`` high and
no packet or response waiting ahead of it, a read, a weight write, a word of kind 3 and any request
refused for its register cross the port as a response 3 cycles after their acceptance, and 4 when a
decision takes its turn first. A port holds at most one response that
has not left yet. A further configuration packet waits at the event input until that response has
left, and it also stalls the flow events behind it. Decisions and responses share the decision
stream. When both are waiting, they leave in turn, one each, so neither can hold the other back.
A stream of configuration reads therefore takes up to half of the decision stream's slots.


Scheduling
----------

Finish tags
~~~~~~~~~~~

Each port has a virtual time ``V``, a ``TAG_WIDTH``-bit tag, which is zero after reset. Each flow has
a state: its last tag ``L``, whether ``L`` is valid, and its inverse weight ``w``. Tags compare
modulo 2^TAG_WIDTH: ``L`` is ahead of ``V`` when (``L`` - ``V``) mod 2^TAG_WIDTH is below
2^(TAG_WIDTH-1). For a flow event with the backlog flag set, flow ``f`` and length ``n``:

1. ``start`` = ``L`` if ``L`` is valid and ahead of ``V``, otherwise ``V``.
2. ``product`` = ``n`` x ``w``, saturated at 2^(TAG_WIDTH-1) - 1.
3. ``lead`` = (``start`` - ``V`` mod 2^TAG_WIDTH) + ``product``, exact (``TAG_WIDTH`` + 1 bits).
4. ``offset`` = min(``lead`` >> ``SHIFT``, ``HORIZON``).
5. ``bucket`` = ((``V`` >> ``SHIFT``) + ``offset``) mod 4,096.
6. The new last tag is ``V`` + ``lead`` when ``lead`` >> ``SHIFT`` is at most ``HORIZON``,
   otherwise ``V`` + (``HORIZON`` << ``SHIFT``), modulo 2^TAG_WIDTH. It is marked valid.

The bucket is 12 bits wide: bits [10:0] select one of the 2,048 buckets, and bit 11 counts laps of
the calendar. The clamp comes before the modulo, so a flow can never fold back into the near
calendar, and no valid last tag lies more than the calendar's span ahead of ``V``.

Old last tags
~~~~~~~~~~~~~

A tag's quarter is its top two bits. When ``V`` moves from quarter ``a`` to quarter ``b``, every
quarter from ``a`` + 1 to ``b`` counts as entered (modulo 4), including quarters passed over in one
step. For each quarter ``q`` entered, every flow of the port whose last tag lies in quarter
``q`` - 2 (modulo 4) is marked old. A flow with an old last tag starts at ``V``. Reset marks every
flow old, and so does an applied ``SHIFT`` write (for its port).

The marking also applies to the last tag of a flow whose event is in flight in the lane, so the
start tag is always judged against a ``V`` under which the tag it reads is still valid. A new last
tag that is not ahead of the ``V`` in force when it is stored is stored as old. Both cases arise
when a decision moves ``V`` while an event of the flow is in the lane. Neither changes a start tag,
because a tag behind ``V`` starts at ``V`` anyway.

Virtual time
~~~~~~~~~~~~

Each decision with bucket ``d`` sets the port's virtual time to ``d`` expanded to a tag: bits
[``SHIFT``-1:0] are zero, bits [``SHIFT``+11:``SHIFT``] are ``d``, and the bits above are those of
the previous ``V``, plus one when ``d`` is below the previous ``V``'s 12-bit bucket number (the
calendar has wrapped). A flow event uses the ``V`` in force when it reaches the tag engine, which
can be long after its acceptance when it waits behind a configuration packet. A bucket ``d`` behind the previous ``V``'s bucket ((``d`` - ``Vb``) mod 4,096
of 2,048 or more) leaves ``V`` unchanged, so virtual time never moves back. A decision that crosses the port in cycle ``T`` is in the ``V`` of every flow event of the port
passed on to the tag engine from cycle ``T`` - 4 on (accepted from ``T`` - 5 on, when it does not
wait). When the decision path was empty, so that the decision crossed the port as soon as the port
scheduler sent it, it is in the ``V`` of no flow event passed on earlier. When it waited in the
decision FIFO, which of the events passed on before ``T`` - 4 it affects is free.

Calendar order
~~~~~~~~~~~~~~

The port scheduler has a current bucket ``C``, the bucket of its last decision, zero after reset.
A flow whose bucket ``b`` is behind ``C`` (``b`` - ``C`` mod 4,096 is 2,048 or more) when it is
filed is filed in ``C`` instead. A flow is filed within 2 cycles after its insert reaches the
port scheduler, and which decisions of those cycles count toward ``C`` is free. This bucket is its effective bucket, and it is the bucket that the
decision reports. For each port:

- Decisions leave in nondecreasing order of effective bucket, counted with laps.
- Within one bucket, flows leave in the order in which their flow events were accepted.
- No flow is sent twice, and every filed flow is sent once enough credits arrive, unless flows
  with a product of 0 (inverse weight 0 or length 0) are re-sent into ``C`` without pause. Such a
  flow's finish tag equals its start, so it is filed in ``C`` and joins its tail, and while they
  keep coming ``C`` never closes and every later bucket waits.
- A flow A is sent ahead of a flow B with a lower effective bucket only if B's event was
  accepted fewer than 40 cycles before the decision's transfer at the port, not counting the
  cycles in which ``decision<p>_valid`` is high and ``decision<p>_ready`` low (the reordering
  bound). The bound covers the inserts that reach the calendar behind its successor search (about
  30 cycles from the event port through the port scheduler) and the eight FIFO entries ahead of a
  decision.

The decision's bucket field carries bits [6:0] of the effective bucket.


Flow control
------------

Credits
~~~~~~~

Each accepted credit allows one decision. Credits that arrive with an empty calendar are kept.
The port scheduler counts at most 16 credits and lowers ``credit<p>_ready`` once it holds 10 or
more, so that the credits already on their way in are never lost. A credit is never dropped once
accepted.

With an empty decision path, a flow in the calendar and ``decision<p>_ready`` high, a credit
accepted in cycle ``t`` gives a decision at the port by cycle ``t`` + 12.

With an empty calendar, at least one credit held, an empty decision path and ``decision<p>_ready``
high, a flow event with the backlog flag set accepted in cycle ``t``, with no other word of the
port accepted from ``t`` - 32 to ``t``, gives its decision at the port by cycle ``t`` + 15 when it
is filed in the current bucket ``C``, and by cycle ``t`` + 22 when it is filed in any other
bucket, because the successor search must then find its bucket first. The 22 cycles are reached
when the bucket lies behind ``C`` in ``C``'s own group of 256 buckets (one lap ahead), since the
search first walks that group from ``C`` upward and only then wraps into it.

Decisions
~~~~~~~~~

Decisions wait in an eight-entry FIFO at the west edge. The port scheduler sends a decision only
when it holds a free entry for it, counted by the entries that the FIFO returns, so no decision is
lost however long ``decision<p>_ready`` stays low. The loop from a decision leaving the port
scheduler to its freed entry being counted there again spans at most 8 cycles, so eight entries
keep one decision per cycle with ``decision<p>_ready`` high. Configuration responses wait in a register of
their own beside the FIFO and never take one of its entries.

Throughput
~~~~~~~~~~

Each port takes one event per cycle and sends one decision per cycle, so a port with enough
credits, ``decision<p>_ready`` high, no configuration packet and a calendar that does not run
empty sends 1,000 decisions per 1,000 cycles. This holds through runs of one-entry buckets,
whatever is filed ahead of them. Each insert behind the successor search can cost a cycle, so
sparse traffic with many such inserts may stay slightly below.

An insert is behind the successor search when it is filed in an empty bucket after ``C`` with at
most five nonempty buckets between ``C`` and it, so that its bucket becomes one of the first six
nonempty buckets after ``C``. Every other insert costs no cycle: one filed in ``C``, one that joins
a bucket already holding a flow, and one that opens a bucket with six or more nonempty buckets
between ``C`` and it, however far ahead of ``C`` that bucket lies.


Requests that meet
------------------

==============================================  ===========================================================
case                                            outcome
==============================================  ===========================================================
insert and dequeue on one bucket, same cycle    the inserted flow joins the bucket's tail; if the dequeue
                                                empties the bucket in that cycle, the flow is filed in a
                                                reopened bucket of that number and is sent next
insert into a bucket that closed one or two     the bucket is reopened with the flow as its head ahead of
cycles before                                   later buckets; if a later bucket has been sent meanwhile,
                                                the flow is filed in the current bucket instead
weight write followed by an event of that flow  the event uses the new weight, also back to back
weight write while an event of that flow is     the event accepted before the write uses the old weight
in flight
shift or horizon write with flows present       refused with an error response and counted
counter read while counting                     see the register map; the read value is consistent with
                                                ``COUNT_HIGH``
credits while 10 or more are held               ``credit<p>_ready`` is low; up to 16 are kept
decision_ready low                              decisions wait in the FIFO; the scheduler stops when its
                                                free-entry count is zero; nothing is lost
late insert (behind the search)                 filed in its own bucket in order (see calendar order)
virtual time at a calendar wrap                 the expansion adds one to the bits above the bucket
configuration packet behind a response          waits at the input until the response has left
==============================================  ===========================================================


Reset
-----

``core_rst_n`` is active low and synchronous to ``core_clk``. It resets the whole subsystem, since
there is one clock domain, and a reset of one cycle (``core_rst_n`` low at one rising edge) is
enough. The top registers it twice and gives each partition a registered copy,
so all levels leave reset on the same cycle. While reset is in force, and until the logic behind
each port is ready, no port accepts a transfer: ``event<p>_ready`` and ``credit<p>_ready`` are low,
and ``decision<p>_valid`` is low. Reset takes effect in every level 4 cycles after ``core_rst_n`` falls (the two
input registers, the copy for each level and one register at each level's input), and the ready
and valid output registers also take ``core_rst_n`` itself, so they fall in the next cycle.
Transfers in those cycles are discarded by the reset, and a decision offered then is withdrawn
without a transfer. This is the one exception to the rule that a valid output holds until its
transfer.

After reset each tag engine lane writes the default state (last tag old, inverse weight 1) to all
256 flows in 128 cycles. ``event<p>_ready`` rises when this is done, at most 160 cycles after
``core_rst_n`` rises. ``credit<p>_ready`` rises within 8 cycles after ``core_rst_n`` rises.
A reset in mid-traffic discards every flow in the calendar, every held credit, decision and
response, and returns every register to its reset value. A transfer in the first cycle after
each ready rises is accepted normally.


Scan
----

Scan shift runs at up to 100 MHz on ``core_clk`` with ``scan_enable`` high, which also opens every
clock gate. The tag engine has four chains and each port scheduler two, stitched by placement.
Each of the twelve top chains passes one partition chain and then a segment of the top's own
registers, stitched by the top's placement, before it reaches ``scan_out``.

=====================  ==============================================
scan pins              partition chains
=====================  ==============================================
``scan_in[3:0]``       tag engine chains 0 to 3
``scan_in[5:4]``       port scheduler 0
``scan_in[7:6]``       port scheduler 1
``scan_in[9:8]``       port scheduler 2
``scan_in[11:10]``     port scheduler 3
=====================  ==============================================

``scan_out`` uses the same numbering. The segments are sized so that the twelve chains hold the
same number of flops within one. The chain lengths, and whether a chain inverts (the kit's scan flop
has an inverted output), follow the netlist and are reported by the scan check (Project checks).


Partition ports
---------------

Every partition output comes from a flop and every partition input goes to a flop. The top places
one register stage (a bus station) between each pair of partition ports, and between each
partition and the top's edge logic.

Tag engine (``tag_engine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Buses carry one field per lane, lane 0 in the low bits.

======================  =========  ======  =================================================
port                    direction  width   use
======================  =========  ======  =================================================
``core_clk``            in         1       clock
``rst_n``               in         1       registered reset from the top
``scan_enable``         in         1       scan shift
``scan_in``             in         4       scan chain inputs
``scan_out``            out        4       scan chain outputs
``event_valid``         in         4       flow event with backlog set, one per lane
``event_flow``          in         4 x 8   flow
``event_length``        in         4 x 14  head-packet length
``event_ready``         out        4       lane initialized; low in reset and initialization
``event_idle``          out        4       lane holds no flow event and no weight write,
                                           from its port to the insert register
``config_valid``        in         4       weight write, never in a cycle with
                                           ``event_valid``; the lane is busy with it as
                                           with a flow event
``config_flow``         in         4 x 8   flow of the weight write
``config_weight``       in         4 x 16  inverse weight
``config_shift``        in         4 x 5   bucket shift
``config_horizon``      in         4 x 11  horizon
``config_apply``        in         4       pulse: a new shift is applied from this cycle;
                                           ``config_shift`` carries it in the same cycle;
                                           it comes only while ``event_idle`` is high, 16
                                           or more cycles after the lane's last
                                           ``event_valid`` or ``config_valid``
``vtime_valid``         in         4       decision of the port
``vtime_bucket``        in         4 x 12  its effective bucket
``insert_valid``        out        4       file a flow
``insert_flow``         out        4 x 8   flow
``insert_bucket``       out        4 x 12  bucket, with lap bit
======================  =========  ======  =================================================

Port scheduler (``port_scheduler``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =========  ======  =================================================
port                    direction  width   use
======================  =========  ======  =================================================
``core_clk``            in         1       clock
``rst_n``               in         1       registered reset from the top
``scan_enable``         in         1       scan shift
``scan_in``             in         2       scan chain inputs
``scan_out``            out        2       scan chain outputs
``insert_valid``        in         1       file a flow, one per cycle at most
``insert_flow``         in         8       flow
``insert_bucket``       in         12      bucket, with lap bit
``credit_valid``        in         1       one transmit credit
``credit_ready``        out        1       fewer than 10 credits held; low in reset
``decision_valid``      out        1       one decision
``decision_flow``       out        8       flow
``decision_bucket``     out        12      effective bucket, with lap bit
``decision_free``       in         1       one decision FIFO entry freed
``vtime_valid``         out        1       same decision, toward the tag engine
``vtime_bucket``        out        12      its effective bucket
``status_empty``        out        1       calendar and insert pipeline empty
======================  =========  ======  =================================================

``credit_valid`` is a pulse per credit with no handshake: the top offers a credit only as the
result of a transfer that ``credit_ready`` allowed. The port scheduler starts with eight free
decision entries after reset.
