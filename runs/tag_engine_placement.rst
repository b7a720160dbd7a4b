Tag engine through placement
============================

The tag engine was built from the RTL of commit ``3df1ad4`` (work tree equal to it) through
detailed placement with ``make tag_engine``, on four cores in about 9 minutes of tool time. The
outline is 82.1 x 166.3 um. Timing is read at SS in ``func`` with the sign-off SDC, 5% OCV, 10% on
the macros, 35 ps of setup uncertainty and ideal clocks, with parasitics estimated from the
placement. The SDC's inputs are driven by ``BUFx4f_ASAP7_75t_R``, and its outputs load 4 fF.

.. image:: tag_engine_placed.png

The picture (``make tag_engine-image``) shows the cells in blue, the two macro columns in green,
the column channels hatched in red and the soft blockages in the gaps between the bands framed in
red. Lane 0 is at the bottom.


Result
------

==============================  ===========================================
figure                          value
==============================  ===========================================
stage reached                   detailed placement (``3_place``)
setup WNS, SS, ``func``         +28.1 ps (``rst_n``)
setup TNS                       0
registers to registers          +198.5 ps
registers to outputs            +115.3 ps
hold WNS, SS, ideal clocks      +14.4 ps
cells (no taps)                 38,477, of which 5,460 scan flops and 36 clock gates
cell area                       5,261.8 um²
SLVT share                      0%
utilization at the floorplan    53.6% (5,327 um² of cells in 9,932 um²)
cells, taps and macros / core   58.7% after placement
global placement overflow       0.0988, routability congestion 1.062
``check_setup``                 clean
floorplan check                 70 passed, 0 failed
scan chains                     2,730 and 2,730 flops
==============================  ===========================================

The estimate of routing overflow during global placement had 562 tiles (1.34%) over capacity.
Where they lie was not looked at, and global routing was not run.

Worst paths
-----------

======  ======  ========  =========================================  ================================================
slack   levels  delay ps  start                                      end
======  ======  ========  =========================================  ================================================
+28.1   3       333       ``rst_n``                                  ``g_lane[3].u_lane.u_virtual_time.bucket[11]``
+198.5  16      752       ``g_lane[3].u_lane.finish_forward``        ``g_lane[3].u_lane.write_tag[0]``
+115.3  2       182       ``g_lane[0].u_lane.event_idle``            ``event_idle[0]``
======  ======  ========  =========================================  ================================================

The reset input still holds the worst paths. It reaches every reset register of the four lanes
in the same cycle, over the whole 166 um height, through a tree of three buffers::

    700.0  input external delay
    713.2  rst_n (in)
    770.2  input343/Y (BUFx8_ASAP7_75t_R)      fanout 17
    863.0  place3984/Y (BUFx6f_ASAP7_75t_R)    fanout 18
    939.2  place3980/Y (BUFx3_ASAP7_75t_R)     fanout 29
   1032.7  ..._virtual_time.bucket[11]/D       slack +28.1

The port scheduler registers its reset once (``reset_n``) and its reset paths have +231 ps. One
register stage per lane would do the same here, at the price of a cycle of reset latency, which
the interface specification fixes.

Runs
----

==========  ===========  ==============  ========  ==========  =======  =======  ===============================
run         RTL          outline (um)    WNS ps    TNS ps      hold ps  cells    worst path
==========  ===========  ==============  ========  ==========  =======  =======  ===============================
te2         ``63536c3``  83.8 x 166.3    -19.5     -642.8      +20.8    39,846   finish stage, 24 levels, 977 ps
te3         ``cccceec``  83.8 x 166.3    -52.5     -5,000.3    +23.7    38,477   ``rst_n``, 3 levels, 408 ps
te4         ``3b14e06``  83.8 x 166.3    -23.6     -69.2       +17.1    n/a      finish stage, 25 levels, 970 ps
te5         ``3b14e06``  82.1 x 166.3    +3.6      0           +14.5    37,737   finish stage, 24 levels, 956 ps
te6         ``3df1ad4``  82.1 x 166.3    +28.1     0           +14.4    38,477   ``rst_n``, 3 levels, 333 ps
==========  ===========  ==============  ========  ==========  =======  =======  ===============================

- te2: the finish-tag stage (forwarded finish tag, add, clamp select into the state word's tag)
  took 24 levels from ``g_lane[3].u_lane.finish_forward`` to ``write_tag[6]``.
- te3: commit ``2d8a812`` moved the clamp test into carry-save form, and the finish stage went to
  +12.5 ps. The reset input became the worst: 3,072 flow flags and the lanes' control registers
  reset straight from ``rst_n``, through a ``BUFx2`` that drove 8.9 fF in 169 ps. The RTL of
  ``cccceec`` had been synthesized from the work tree before that commit; the synthesis key did
  not change when it landed, so the content was the same.
- te4: commit ``3b14e06`` resets the flags through their clear mask, which took 1,024 loads off
  ``rst_n``, and the SDC gained its driving cells. The reset paths were no longer the worst, and
  the finish stage was worst again. The floorplan check failed on utilization, 50.6% against 53 +- 2, because the cells had
  shrunk, so the outline was reset from that synthesis to 82.1 um across.
- te5: the same RTL in the new outline.
- te6: commit ``3df1ad4`` builds the finish stage's candidates as an AND-OR select, after Yosys
  had shared two adders behind the multiplexer and put a carry chain after the clamp decision.
  The stage went from 24 levels to 16, and from +3.6 to +198.5 ps.

The finish stage moved by 36 ps between te3 (+12.5) and te4 (-23.6), whose RTL differed only in
the reset of the flags and whose SDC only in the port drivers. Placement alone moves such a path
that much, so small differences between these runs are not significant.

Not checked
-----------

Hold at FF, the clock tree, global and detailed routing, the power grid's drop and the shift mode
were not run at this stage.
