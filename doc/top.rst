Top level
=========

The top, ``packet_scheduler``, holds the edge logic of the four ports, one register stage on every
bus between two partitions or between a partition and the edge logic, the reset registers, and the
five partition instances (``u_tag_engine`` and ``u_port_scheduler_0`` to ``u_port_scheduler_3``).
The edge logic of a port sits in the west strip, apart from the credit input, which sits in the
east strip.

======================  ===================================================================
module                  contents
======================  ===================================================================
``event_input``         pin register, two-entry skid buffer, ``event<p>_ready`` register
``event_steering``      word kinds, lane bus for flow events and weight writes
``config_decode``       ``SHIFT``, ``HORIZON``, ``COUNT_HIGH``, counters, settle timer, checks
``statistics_counter``  one 28-bit counter on its own gated clock
``decision_output``     eight-entry decision FIFO, response register, decision pin register
``credit_input``        credit pin register and ``credit<p>_ready`` register
``bus_station``         one register stage, valid and ready bits reset, data bits not
======================  ===================================================================


Event path
----------

A word accepted at the pins in cycle ``t`` is in the pin register in ``t + 1``. When the skid
buffer is empty it is the head of the port in that cycle, and the steering sends it on in the same
cycle. Otherwise it joins the buffer, and the buffer's oldest word is the head.

- ``event<p>_ready`` is registered. It is offered only while the buffer can hold the word in the pin
  register and one more, because a word accepted in the cycle in which ready falls still arrives.
  The buffer therefore never overflows, and a port whose head moves every cycle keeps ready high.
- The pin register word is written into the buffer entry at the write pointer whenever it is valid,
  and the pointer moves only when the head does not take the word. This keeps the head handshake
  off the entry enables.
- A flow event is taken whenever the lane is initialized. With the backlog flag set it goes to
  lane ``p``, and with the flag clear it is counted and goes nowhere.
- A configuration packet is taken when the configuration decode finishes it (see below). A weight
  write goes to the lane in the slot of a flow event, on ``config_valid``, ``config_flow`` and
  ``config_weight``, so a weight write and a flow event never meet at the lane in one cycle.

Flow events and weight writes share the lane station's flow field. ``event_flow`` and
``config_flow`` of a lane carry the same bits.


Bus stations
------------

Every station is one register stage of one cycle, with its valid and ready bits reset by the top's
reset copy. Per port:

===========================  ==========================================  =====  =======
station                      bus                                         bits   reset
===========================  ==========================================  =====  =======
``u_lane_station``           edge to lane: flow events, weight writes,   57     3
                             shift, horizon, apply
``u_lane_status_station``    lane to edge: ``event_ready``,              2      2
                             ``event_idle``
``u_insert_station``         lane to port scheduler: insert              21     1
``u_vtime_station``          port scheduler to lane: virtual time        13     1
``u_decision_station``       port scheduler to edge: decision (flow,     17     2
                             bucket bits [6:0]), ``status_empty``
``u_free_station``           edge to port scheduler: ``decision_free``   1      1
``u_credit_station``         edge to port scheduler: ``credit_valid``    1      1
``u_credit_ready_station``   port scheduler to edge: ``credit_ready``    1      1
===========================  ==========================================  =====  =======

That is 113 bits a port and 452 in all. Together with the partition port registers every bus
between two partitions is registered three times, and every bus between a partition and the edge
logic is registered at the partition port, at the station and at the edge register.

The lane station carries the next values of ``SHIFT`` and ``HORIZON``, not the register outputs.
A new shift therefore reaches the lane in the same cycle as its ``config_apply`` pulse, and the
first flow event behind the write arrives one cycle later at the earliest.

Edge to edge latencies, for a transfer at the pins in cycle ``t``:

- event to the lane's ``event_valid`` port: ``t + 2`` (pin register, lane station)
- credit to the port scheduler's ``credit_valid`` port: ``t + 2`` (credit pin register, credit
  station)
- decision sent by the port scheduler in cycle ``x`` to ``decision<p>_valid``: ``x + 2`` (decision
  station, decision pin register), when the FIFO is empty and the pin register is free
- the entry of that decision freed at the port scheduler's ``decision_free`` port: ``x + 3``
  (the free register of the decision output, loaded as the pin register takes the decision, and
  the free station)


Credit to decision
------------------

With a flow in the calendar, an empty decision path and ``decision<p>_ready`` high, the registers
between a credit accepted in cycle ``t`` and its decision at the pins are these.

===  ==========================================  ============  ======================
no.  register                                    place         ``decision<p>_valid``
===  ==========================================  ============  ======================
1    credit pin register (``credit_accepted``)   east strip
2    credit station                              channel
3    port scheduler, from its ``credit_valid``   partition     up to 5 cycles
     port to its ``decision_valid`` port
4    decision station                            channel
5    decision pin register (FIFO bypass)         west strip
===  ==========================================  ============  ======================

The top contributes four cycles, so the decision is at the pins in cycle ``t + 4 + k``, where ``k``
is the port scheduler's own latency. The present port scheduler takes ``k = 3`` (port register,
credit counter, output register), which gives ``t + 7``, and the testbench's workload measures 7.
At the port scheduler's limit of 5 cycles the count is ``t + 9``, three cycles inside the
specified 12. A decision takes the FIFO bypass only when the FIFO is empty and the pin register
is free or being emptied, which is the case on an empty decision path.


Configuration decode
--------------------

The decode acts on the head word of its port. It finishes a request in one cycle, unless a
response of the port has not left yet or the request is a write of ``SHIFT`` or ``HORIZON``.
Every finished request writes exactly one response word into the response register.

==========  ===================  ===========  =============================================
register    held in              reset        decode
==========  ===================  ===========  =============================================
0 WEIGHT    lane macro           (lane)       write passed to the lane in the event slot
1 SHIFT     5 flops, gated       4            write after settle and idle check, read
2 HORIZON   11 flops, gated      2047         write after settle and idle check, read
4 EVENT     28-bit counter       0            read bits [13:0], copy [27:14] to COUNT_HIGH
5 DECISION  28-bit counter       0            as 4, value sampled at acceptance
6 CREDIT    28-bit counter       0            as 4, value sampled at acceptance
7 ERROR     28-bit counter       0            as 4
8 HIGH      14 flops, gated      0            read
==========  ===================  ===========  =============================================

``SHIFT``, ``HORIZON`` and ``COUNT_HIGH`` share one clock gate, and each counter has its own.
The decision FIFO's storage has a gate of its own as well, 24 gates in all. Every gate has its
test enable on ``scan_enable``.

Counters
~~~~~~~~

- ``EVENT_COUNT`` counts flow events as the steering takes them, in stream order. A read therefore
  includes every flow event accepted before the read packet and none accepted after it.
- ``DECISION_COUNT`` counts a registered copy of each decision transfer at the pins.
- ``CREDIT_COUNT`` counts the credit pin register through one more register at the decode, which
  keeps the long east to west wire between two registers.
- ``ERROR_COUNT`` counts refused requests and words of kind 3 at the decode.

A read can wait in the skid buffer behind a response that has not left, or behind a shift write,
and credits keep arriving meanwhile. The pin register therefore samples the decision or credit
count in the cycle in which a word is accepted (pin bit 27 chooses), and the sample travels with
the word. A read of register 5 or 6 returns that sample, and ``COUNT_HIGH`` takes bits [27:14] of
the same value. The decision and credit counters include a transfer two and three cycles after it, well inside the 8 cycles that the
specification leaves free.

Shift and horizon writes
~~~~~~~~~~~~~~~~~~~~~~~~

- When a write of ``SHIFT`` or ``HORIZON`` is accepted at the pins, ``event<p>_ready`` falls in the
  next cycle and stays low until the write is decoded. No word enters behind it.
- The write is decoded in cycle ``t + 16`` for an acceptance in cycle ``t``, and never sooner than
  16 cycles after the last flow event or weight write of the port went to the lane. The second
  rule only matters when the write waited behind a configuration packet. A weight write held
  there by a response reaches the lane after the write's acceptance, and a flow event never does.
  The decode also waits while a response of the port has not left.
- The send to the lane is registered before it restarts the lane age, to keep the head decode
  off the counter. The age therefore restarts at 2, and the write is also held in the cycle in
  which the send register is set.
- The write is applied when the value is in range and the port is idle, that is, the lane's
  ``event_idle`` (no flow event and no weight write in the lane) and the port scheduler's
  ``status_empty``, both through their stations and one more register, are high. Otherwise it is
  refused. An applied ``SHIFT`` write pulses ``config_apply``.
- With ``decision<p>_ready`` high, no response outstanding and every earlier word of the port
  taken by cycle ``t``, ready is low for exactly 16 cycles and rises in ``t + 17``. A weight write
  taken ``x`` cycles after ``t`` makes it 16 + ``x`` cycles.

The idle check was measured against the partitions. For a flow event sent to the lane in cycle
``s``, the registered idle bit is low from ``s + 4`` to ``s + 10`` (lane busy) and again from
``s + 13`` (calendar busy). It is high in ``s + 11`` and ``s + 12``, while the insert crosses its
station and the port scheduler's port register. The check at ``s + 16`` or later leaves three
cycles of margin. A weight write sent in cycle ``s`` holds the idle bit low from ``s + 4`` to
``s + 10`` only. The lane's own ``event_idle`` is low from ``s + 2`` to ``s + 8`` for either kind,
and the ``config_apply`` pulse of a write decoded in ``s + 16`` or later reaches the lane in
``s + 17`` or later, eight cycles after the lane went idle.

Requests that are refused without effect: a read of 0, 3 or 9 to 15, a write of 3 to 15, a
``SHIFT`` above ``TAG_WIDTH`` - 12 (8 as built) or a ``HORIZON`` above 2,047 (both after the
settle), a busy port, and kind 3.


Decision output
---------------

Each port has an eight-entry FIFO of decisions, a response register and the decision pin
register. The port scheduler sends a decision only against a free entry, so the FIFO never
overflows, and responses never take an entry.

- The pin register loads when it is empty or its word crosses the pins in this cycle.
- When a decision and a response both wait, they load in turn. A turn bit records whether the
  last load was a decision, so a waiting response is passed by at most one decision.
- A decision that finds the FIFO empty loads the pin register directly. Every arriving decision is
  written at the FIFO's write pointer, and the pointer moves only when the decision stays in the
  FIFO, so the storage enable depends on the station alone.
- Each load of a decision, from the FIFO or directly, sends one ``decision_free`` pulse through the
  free register and its station.
- The next configuration packet of the port waits until the response word has crossed the pins,
  not merely left the response register.

``decision<p>_data`` is ``{1'b0, bucket[6:0], flow[7:0]}`` for a decision and
``{1'b1, error, data[13:0]}`` for a response.


Credit input
------------

``credit<p>_ready`` is a register copy of the port scheduler's ``credit_ready`` after its station.
Each transfer at the pins sets the credit pin register for one cycle, which becomes one
``credit_valid`` pulse after the station.


Reset and scan
--------------

``core_rst_n`` is registered twice (``reset_first``, ``reset_second``). Six copies of the second
register drive the top's own logic, the tag engine and the four port schedulers, and each copy
passes one more register at its level's input. Every level therefore enters and leaves reset on the
same cycle, four cycles after ``core_rst_n`` falls or rises. The ``event<p>_ready``,
``credit<p>_ready`` and ``decision<p>_valid`` registers also take the raw ``core_rst_n``, so they
fall in the first cycle after it falls.

=================  ===================================
scan chains        partition chains
=================  ===================================
``[3:0]``          ``u_tag_engine`` chains 0 to 3
``[5:4]``          ``u_port_scheduler_0``
``[7:6]``          ``u_port_scheduler_1``
``[9:8]``          ``u_port_scheduler_2``
``[11:10]``        ``u_port_scheduler_3``
=================  ===================================

Every chain ends in a segment of the top's own scan flops, which the top's placement stitches
between the partition's ``scan_out`` pin and the top's ``scan_out`` port.


Size
----

A quick Yosys synthesis of the top alone, with the partitions as black boxes and the RVT libraries
at the slow corner, gives the figures below. They are estimates before placement.

==================  =========
item                value
==================  =========
cells               9,110
flip-flops          2,459
clock gates         24
area                1,531 um²
==================  =========
