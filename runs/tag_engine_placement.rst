Tag engine through placement
============================

The tag engine was built through detailed placement with ``make tag_engine`` on four cores in
about 9 minutes of tool time, in the 83.8 x 166.3 um outline set from its first synthesis (see
the synthesis record). Timing is read at SS in ``func`` with the sign-off SDC, 5% OCV, 10% on the
macros, 35 ps of setup uncertainty and ideal clocks, with parasitics estimated from the placement.

.. image:: tag_engine_placed.png

The picture (``make tag_engine-image``) shows the cells in blue, the two macro columns in green,
the column channels hatched in red and the soft blockages in the gaps between the bands framed in
red. Lane 0 is at the bottom.


Result
------

The RTL is that of commit ``cccceec``. It was synthesized from the work tree a few minutes before
that commit landed, and the synthesis key did not change when it did, so the content is the same
(the summary therefore names ``2d8a812`` with the work tree differing).

==============================  ===========================================
figure                          value
==============================  ===========================================
stage reached                   detailed placement (``3_place``)
setup WNS, SS, ``func``         -52.5 ps (``rst_n``), target -56 ps
setup TNS                       -5,000 ps, all on ``rst_n``
register to register            +12.5 ps
registers to outputs            +155.6 ps
hold WNS, SS, ideal clocks      +23.7 ps
cells (no taps)                 38,477, of which 5,460 scan flops and 36 clock gates
cell area                       5,226.0 um²
SLVT share                      0%
utilization at the floorplan    51.5% (5,263 um² of cells in 10,212 um²)
cells, taps and macros / core   57.2% after placement
global placement overflow       0.0996, routability congestion 1.047
``check_setup``                 clean
floorplan check                 70 passed, 0 failed
==============================  ===========================================

The routability estimate during global placement had 656 tiles (1.53%) over capacity. Where they
lie was not looked at, and global routing was not run.

Worst paths
-----------

======  ======  ========  ===========================================  ==========================================
slack   levels  delay ps  start                                        end
======  ======  ========  ===========================================  ==========================================
-52.5   3       408       ``rst_n``                                    ``g_lane[2].u_lane.u_flow_flags.valid[232]``
+12.5   22      951       ``g_lane[1].u_lane.finish_forward``          ``g_lane[1].u_lane.write_tag[23]``
+155.6  2       165       ``g_lane[1].u_lane.event_ready``             ``event_ready[1]``
======  ======  ========  ===========================================  ==========================================

Every one of the 30 worst endpoints is a flop reset straight from the ``rst_n`` port, among
them the 3,072 flow flags, spread over the whole 166 um height. The port has 420 ps inside the
partition. ``repair_design`` built the reset tree with a ``BUFx2`` that drives 8.9 fF of wire in
169 ps, and a ``BUFx3`` with 42 loads and 186 ps of slew after it, so the last gate starts 320 ps
after the pin::

    700.0  rst_n (in)
    750.5  input343/Y (BUFx8_ASAP7_75t_R)      fanout 20
    919.5  place4293/Y (BUFx2_ASAP7_75t_R)     fanout 6, 8.9 fF
   1020.4  place4284/Y (BUFx3_ASAP7_75t_R)     fanout 42, slew 185.6
   1108.4  _64545_/Y (AND2x2_ASAP7_75t_R)
   1056.0  data required time                  slack -52.5

Timing repair, which the flow runs only after the clock tree, would upsize that tree. The margin
stays thin all the same, because the partition's reset input reaches every reset flop in the
same cycle. One register stage per lane, placed in its band, would give the tree a full cycle. It
changes the cycle on which the lanes leave reset, which the interface specification fixes, so it
is a decision for the RTL and the top.

The register-to-register worst path is the finish-tag stage: the forwarded finish tag, the add
and the clamp select into the state word's tag, 22 levels in 951 ps. It meets timing.

Run before this one
-------------------

The first placement, of commit ``63536c3`` in the same outline, read -19.5 ps and -642.8 ps of
TNS. Its worst path was the same finish-tag stage, ``g_lane[3].u_lane.finish_forward`` to
``write_tag[6]``, 24 levels in 977 ps, and no reset path was among its worst endpoints. Commit
``2d8a812`` moved the clamp test into carry-save form, which took that stage
from -19.5 to +12.5 ps and left the reset fanout as the worst path.

=================  ========  =========  ========  =======  ===========
RTL                WNS ps    TNS ps     hold ps   cells    cell area
=================  ========  =========  ========  =======  ===========
``63536c3``        -19.5     -642.8     +20.8     39,846   5,374.1 um²
``cccceec``        -52.5     -5,000.3   +23.7     38,477   5,226.0 um²
=================  ========  =========  ========  =======  ===========

Not checked
-----------

Hold at FF, the clock tree, global and detailed routing, the power grid's drop and the shift mode
were not run at this stage.
