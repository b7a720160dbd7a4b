Tag engine
==========

The tag engine holds four identical lanes, one per port (``g_lane[p].u_lane``). A lane takes one
flow event or one weight write per cycle, never stalls, and sends one insert (flow and 12-bit
bucket) to its port scheduler seven cycles after the event is at its port. Decisions of the port
scheduler arrive on ``vtime_valid`` and move the lane's virtual time V.

==========================  ==================================================================
module                      contents
==========================  ==================================================================
``tag_engine``              the four lanes and the scan ports
``tag_lane``                input registers, flow-state macros, pipeline, initialization
``tag_multiplier``          length times inverse weight in two stages, saturated
``tag_flow_flags``          valid bit and last-tag quarter of each of the 256 flows
``tag_virtual_time``        V, its bucket, and the quarter clears that its moves cause
==========================  ==================================================================

Flow state is one word per flow in a pair of ``sram_128x64_1r1w`` (``u_state_low`` for flows 0 to
127, ``u_state_high`` for 128 to 255). The last tag sits in bits [TAG_WIDTH-1:0], the inverse
weight in [47:32] and the head length in [61:48]. The head length is written with every tag and is
not read back.


Pipeline
--------

Every stage register is named after its stage. A flow event and a weight write occupy the same
slot, marked by ``<stage>_event`` and ``<stage>_config``.

==========  ======================================================================================
stage       work in the cycle
==========  ======================================================================================
input       Port inputs registered. The state word of an event's flow is read from its macro, and
            the flow's valid bit is read from the flags.
read        The word arrives 240 ps after the clock. The macro is picked by flow bit 7, and the
            last tag and weight are replaced by any newer value still in the pipeline.
state       First half of the multiplier: 14 partial products compressed to two rows by six levels
            of 3:2 compressors.
multiply    Second half: carry-propagate add and saturation at 2^(TAG_WIDTH-1) - 1.
finish      Start, clamp and finish tag, all from registers (below).
write       Masked write of the state word and of the flow's flags. The bucket is taken from the
            new last tag, ``(tag >> SHIFT)[11:0]``.
insert      ``insert_valid``, ``insert_flow`` and ``insert_bucket`` are driven from flops.
==========  ======================================================================================

The finish stage forms its candidates side by side. With L the last tag (or V when it is old), p
the product and V the virtual time of the cycle:

- ahead is the sign of L - V, and the tag must also be valid,
- the clamp test is p > ``largest_lead``, or ahead and the sign of
  (L - V + p - ``largest_lead`` - 1) mod 2^TAG_WIDTH,
- the new last tag is V + ``horizon_lead`` when clamped, L + p when ahead, and V + p otherwise.

``horizon_lead`` is HORIZON << SHIFT and ``largest_lead`` is ((HORIZON + 1) << SHIFT) - 1, the
largest lead that is not clamped. Both are registered from the lane's configuration inputs. The
clamp sign is exact whenever it is used, because an ahead tag lies less than half the range ahead
of V and the product is then at most ``largest_lead``. V keeps its low SHIFT bits at zero at all
times, so (V + lead) >> SHIFT equals (V >> SHIFT) + (lead >> SHIFT), and the bucket can be read off
the stored tag without a separate adder.

The start is computed in the finish stage rather than ahead of the multiplier, because two
back-to-back events of one flow must see each other's tag: the second is in the finish stage while
the first is in the write stage, and its tag is taken from the write stage register. This loop is
the longest path of the partition. The three operands that do not depend on the forwarded tag are
compressed first, so the forwarded tag meets one carry-save level and one carry chain before the
final selection.


Forwarding
----------

Every write to a macro leaves from the write stage, so an event in flight compares its flow with
the write stage in every cycle and takes its tag (or, for a weight write, its weight) on a match.
A read and a write of one word in one cycle return the old word, so the write in the cycle of the
read is caught in the input stage and held in ``read_tag`` and ``read_weight`` for one cycle.

- Tags. Input, read, state and multiply stages take the tag of a matching event in the write
  stage. An event one slot behind takes it in the finish stage itself, selected by
  ``finish_forward``, which is decided one cycle earlier.
- Weights. The multiplier needs the weight in the state stage, so the read stage also looks at the
  weight writes still in the state, multiply and finish stages, and the newest one wins.

Two events of one flow back to back therefore see each other's last tag, and a weight write
affects exactly the events accepted after it. Weight writes carry their weight in the tag field of
the multiply and finish stages, and they write only the weight field (mask bits [47:32]). Events
write only the tag and length fields, so the macro's one write port serves both without a
conflict.


Virtual time and old last tags
------------------------------

``tag_virtual_time`` registers the bucket of the last decision and, one cycle later, adds the
difference ((d - previous bucket) mod 4,096) << SHIFT to V. This is exactly the expansion of
Virtual time in the specification, including the carry into the bits above the bucket when the
calendar wraps. A decision presented at the lane port up to two cycles after a flow event still
moves the V that the event uses. The shift rescale (``config_apply``) uses the same shifter, and V
holds the bucket of V shifted by the new shift from the third cycle after the pulse is at the port.

``tag_flow_flags`` holds, per flow, the valid bit and the top two bits of the last tag (768 flops
a lane). Every move of V registers a four-bit mask of quarters whose tags turn old, one bit for
each quarter ``q`` - 2 with ``q`` entered or passed over. In the next cycle every flow whose
quarter is in the mask loses its valid bit. A shift rescale sets all four bits, and so does reset,
which holds the mask register at all ones. The flags have no reset of their own, so ``rst_n``
drives about 70 flops a lane instead of about 320. In the cycle after reset the mask is still full,
which clears anything that the write stage wrote in the first cycle of reset.

An event is ordered between two moves of V: it uses the V of the cycle in which it is in the
finish stage, and its new tag is subject to every mask that follows. So the pipeline copies of the
valid bit and the flag written by the write stage both drop a tag whose quarter is in the mask of
the current cycle.


Initialization and idle
-----------------------

Reset clears the pipeline valid bits and V, and marks every flow old. The lane then writes the
default word (weight 1, length 0, tag 0) to all 128 words of both macros at once, and
``event_ready`` rises 128 cycles after ``rst_n``. No macro word is read before it is written, because reads only come
from events and no event is accepted before ``event_ready``.

``event_idle`` is high when no flow event or weight write is in the input register, the pipeline or
the insert register, and none is at the lane port. The top sends ``config_apply`` only while the
lane is idle in this sense, and an assertion in the lane checks it.


Clock gating
------------

Each lane has nine ``clock_gate`` instances. Seven clock the data registers of a stage on the valid
bits of the stage before it (input, read, state, multiply, finish, write, insert), one clocks the
flags on a write or a nonzero mask, and one clocks the virtual time bank on a decision, a rescale
or reset. Valid bits, the
configuration levels and the clamp limits run on ``core_clk``.


Registers and memories
----------------------

Per lane, at TAG_WIDTH = 24.

=================================  ============  ==========  ==================================================
name                               bits          reset       contents
=================================  ============  ==========  ==================================================
``u_state_low``, ``u_state_high``  2 x 128 x 64  none        flow state words, written during initialization
``u_flow_flags.valid``             256           0 by mask   last tag valid
``u_flow_flags.quarter``           256 x 2       none        top two bits of the last tag
``u_virtual_time.vtime``           24            0           V
``u_virtual_time.bucket``          12            0           bucket of the last decision
``u_virtual_time.advance``         24            none        pending move of V, or the rescaled V
``u_virtual_time.clear``           4             all ones    quarters whose tags turn old this cycle
``shift``, ``horizon``             5, 11         none        configuration levels from the top
``horizon_lead``                   24            none        HORIZON << SHIFT
``largest_lead``                   24            none        ((HORIZON + 1) << SHIFT) - 1
``input_*``                        62            valid bits  flow event, weight write, decision, shift pulse
``read_*``                         71            valid bits  flow, length, forwarded tag and weight, mask
``state_*``                        65            valid bits  flow, length, weight, last tag
``u_multiplier`` rows              60            none        carry-save sum and carry
``multiply_*``                     49            valid bits  flow, length, last tag or weight
``finish_*``                       73            valid bits  flow, length, last tag or weight, product
``write_*``                        64            valid bits  flow, length, weight, new last tag
``insert_*``                       21            valid bit   insert bus
``init_active``, ``init_address``  1, 7          1, 0        initialization counter
``event_ready``, ``event_idle``    1, 1          0, 1        lane outputs
=================================  ============  ==========  ==================================================


Size and timing
---------------

A Yosys synthesis of the partition (``synth -flatten``, macros as black boxes, assertions left
out) gives the generic counts below. The ASAP7 column maps the same design to RVT cells at the
slow corner with the flow's ABC speed script, before placement.

============  ==============  ===========  =======
TAG_WIDTH     generic cells   ASAP7 cells  flops
============  ==============  ===========  =======
20            27,142          36,738       5,300
24            28,454          38,066       5,460
28            29,693          39,676       5,620
============  ==============  ===========  =======

The flags take about half of the ASAP7 count (about 5,000 cells a lane): 768 flops, a load
multiplexer on each quarter bit, the quarter match on each valid bit and the 256-to-1 read
multiplexer. The multiplier takes about 1,300 cells a lane.

A placement with the partition's own flow settings (TAG_WIDTH = 24, ideal clocks, slow corner,
functional mode) gives the figures below. The finish-stage loop is the worst register path in
every run.

=====================================================  ==========  ===========  =======
RTL                                                    worst path  reg to reg   cells
=====================================================  ==========  ===========  =======
first version, mux-selected candidates                 -19.5 ps    -19.5 ps     39,846
carry-save clamp test                                  -47.6 ps    +12.5 ps     not kept
flags reset through the clear mask                     -23.6 ps    -23.6 ps     37,857
candidates chosen by AND-OR                            +28.1 ps    +198.5 ps    38,477
=====================================================  ==========  ===========  =======

In the second row the worst path was ``rst_n`` into the 1,024 valid flags, which the third row
removes. In the first three rows Yosys shared the two adders on V behind the final multiplexer,
which put a carry chain after the clamp decision (25 levels). The AND-OR leaves the three adders
side by side, and the loop drops to 16 levels. The worst path of the last run is ``rst_n`` into the virtual time
bank, within its 420 ps port budget. Hold is met by 14.4 ps before the clock tree.
