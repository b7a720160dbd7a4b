Runs
====

One row per run that decided something, failed runs included. Timing is at SS (0.63 V, 100 C) in
``func`` with 5% OCV and 35 ps of setup uncertainty, clocks ideal before the tree. Hold is at SS
with ideal clocks. Overflow is global placement's final density overflow, and no run has reached
routing, so there is no DRC count yet. Area is standard-cell area without taps, cells are counted
without taps.

=====  ==============  ====================  ===================  ========  ==========  =======  =========  =====  ===========  =======
run    level           RTL                   stage reached        WNS ps    TNS ps      hold ps  overflow   DRC    area um²     cells
=====  ==============  ====================  ===================  ========  ==========  =======  =========  =====  ===========  =======
ps1    port_scheduler  ``7d5ccb7``           synthesis            n/a       n/a         n/a      n/a        n/a    3,009        26,174
te1    tag_engine      ``63536c3``           synthesis            n/a       n/a         n/a      n/a        n/a    4,992        40,467
ps2    port_scheduler  moving                placement, mixed     -39.3     -3,074.8    +17.2    n/a        n/a    3,284        27,384
ps3    port_scheduler  near ``513ddb0``      placement, mixed     +14.5     0           +17.6    n/a        n/a    3,342        27,464
te2    tag_engine      ``63536c3``           placement            -19.5     -642.8      +20.8    n/a        n/a    5,374        39,846
ps4    port_scheduler  ``87e5c42``           placement            +61.6     0           +21.3    0.099      n/a    3,337        27,409
te3    tag_engine      ``cccceec``           placement            -52.5     -5,000.3    +23.7    0.0996     n/a    5,226        38,477
top1   top             moving                placement, failed    n/a       n/a         n/a      n/a        n/a    n/a          n/a
top2   top             moving                placement, failed    n/a       n/a         n/a      n/a        n/a    n/a          n/a
top3   top             moving                placement, failed    n/a       n/a         n/a      n/a        n/a    n/a          n/a
top4   top             moving                placement            +13.3     0           +15.4    n/a        n/a    1,732        11,483
top5   top             ``c5247bf``           floorplan, failed    n/a       n/a         n/a      n/a        n/a    n/a          n/a
top6   top             ``c5247bf``           placement            +80.5     0           +14.5    n/a        n/a    1,736        11,510
top7   top             ``c5247bf``           placement            -13.8     -29.6       +14.6    0.0997     n/a    1,735        11,499
=====  ==============  ====================  ===================  ========  ==========  =======  =========  =====  ===========  =======

Records:

- ps1, te1: ``partition_synthesis.rst`` (cell counts against the estimates, outlines)
- ps2, ps3: ``flow_races.rst`` (databases that mixed stages of different RTL and outlines; failed
  the floorplan check, rerun as ps4)
- ps4: ``port_scheduler_placement.rst``
- te2, te3: ``tag_engine_placement.rst``
- the floorplan check on damaged inputs: ``floorplan_check_damaged.rst``
- the top: ``packet_scheduler_placement.rst``
