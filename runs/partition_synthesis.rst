First synthesis of the partitions
=================================

Each partition was synthesized with ``make NAME-synth`` (Yosys with ``read_slang``, slow corner,
``ASAP7_USE_VT = LVT RVT``, ``SYNTH_ARGS = -noabc``, empty ``ADDER_MAP_FILE``, ``DFFHQx4`` in
``DONT_USE_CELLS``), with ``TAG_WIDTH`` at 24. The counts are Yosys's own (``synth_stat.txt``),
before the scan swap. The buffers are ``BUFx2`` that mapping inserts; timing-driven placement
removes them and ``repair_design`` puts back what the placement needs.

Counts
------

==================  ===================  =======  ======  =======  ==========  ======  ==========
partition           RTL                  cells    flops   buffers  cell area   gates   estimate
==================  ===================  =======  ======  =======  ==========  ======  ==========
port scheduler      ``7d5ccb7``          26,174   2,775   2,766    3,009 um²   9       21,000
port scheduler      near ``87e5c42``     29,041   2,837   2,939    3,216 um²   9       21,000
port scheduler      ``87e5c42``          29,087   2,866   2,997    3,223 um²   9       21,000
tag engine          ``63536c3``          40,467   5,456   2,928    4,992 um²   36      20,000
tag engine          ``cccceec``          39,301   5,460   2,712    4,858 um²   36      20,000
tag engine          ``3df1ad4``          39,576   5,460   2,625    4,922 um²   36      20,000
==================  ===================  =======  ======  =======  ==========  ======  ==========

Cell areas are the standard cells' alone; the macros add 1,358 um² (port scheduler) and
2,247 um² (tag engine) of outline.

Without the mapping buffers the port scheduler has 26,100 cells, 24% over its estimate, and the
tag engine 37,000, 85% over its (the latest commits of each). The plan's estimate for the tag engine's flops (5,300) held; the
logic around them is larger than planned. In the tag engine, 3,072 of the flops are the
old-tag flags with their per-flow update logic, and the four lanes' 24-bit adders, comparators
and two-stage multipliers make up most of the rest. ``TAG_WIDTH`` moves only the lanes' tag
datapath, so setting it between 20 and 28 should change the tag engine by a few thousand cells at
most (an estimate; no other width was synthesized), which cannot bring it near 20,000.

Outlines
--------

``make NAME-size`` set each outline for 53% from its synthesis. The scan twins add 0.073 um² a
flop, and utilization counts standard cells over the core less the macros and channels.

==================  ============  ===================  ===================  ==================
partition           RTL           core (um)            die (um)             plan (um)
==================  ============  ===================  ===================  ==================
port scheduler      ``7d5ccb7``   100.7 x 79.9         103.2 x 84.2         96 x 76
port scheduler      ``87e5c42``   102.8 x 82.1         105.4 x 86.4         96 x 76
tag engine          ``63536c3``   81.2 x 162.0         83.8 x 166.3         57 x 166
tag engine          ``cccceec``   79.5 x 162.0         82.1 x 166.3         57 x 166
==================  ============  ===================  ===================  ==================

The tag engine keeps the plan's height and grows from 57 to 82.1 um across. Its outline was reset
once, from the synthesis of ``cccceec``, when the floorplan check found 50.6% after commit
``3b14e06`` took cells out. The
port scheduler keeps the plan's shape and grows to 105.4 x 86.4 um. At the latest commits the
floorplans hold 53.1% (port scheduler) and 53.6% (tag engine). The top outline of 292 x 176 um
cannot hold them: across, 14 + 82.1 + 10 + 2 x 105.4 + 10 + 9 = 335.9 um, and up,
2 x 86.4 + 12 plus the south channel and north strip. The outline is the top's to reset.

Sizing parameter
----------------

The tag engine is the only level that ``TAG_WIDTH`` moves. Its synthesis at 20, 24 and 28 bits
(RVT, slow corner, before scan) gave 36,738, 38,066 and 39,676 cells. With the port scheduler at
29,087 and the top at 9,110 of its own, the subsystem comes to about 4 x 29,087 + 36,738 + 9,110 =
162,200 cells at 20 bits and 163,500 at 24, both far above the planned 114,000. The smallest
width comes nearest, so ``TAG_WIDTH`` is 20 from commit ``73eb247``. The tag engine at 20 bits
then placed with 36,866 cells (run te7).
