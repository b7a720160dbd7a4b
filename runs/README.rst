Runs
====

One row per run that decided something, failed runs included. Timing is at SS (0.63 V, 100 C) in
``func`` with 5% OCV and 35 ps of setup uncertainty, clocks ideal before the tree. Hold is at SS
with ideal clocks. Overflow is global placement's final density overflow. Runs that reached
sign-off give the sign-off command's own figures on the routed database: worst setup and hold over
both modes at SS and FF with extracted parasitics, the global router's overflow and the DRC
count. Runs that stopped after the tree or global routing give the stage report's worst setup at
SS and hold at FF. Area is standard-cell area and cells are counted, both without taps and
fillers.

====== ==============  ====================  ===================  ========  ==========  =======  =========  =====  ===========  =======
run    level           RTL                   stage reached        WNS ps    TNS ps      hold ps  overflow   DRC    area um²     cells
====== ==============  ====================  ===================  ========  ==========  =======  =========  =====  ===========  =======
ps1    port_scheduler  ``7d5ccb7``           synthesis            n/a       n/a         n/a      n/a        n/a    3,009        26,174
te1    tag_engine      ``63536c3``           synthesis            n/a       n/a         n/a      n/a        n/a    4,992        40,467
ps2    port_scheduler  moving                placement, mixed     -39.3     -3,074.8    +17.2    n/a        n/a    3,284        27,384
ps3    port_scheduler  near ``513ddb0``      placement, mixed     +14.5     0           +17.6    n/a        n/a    3,342        27,464
te2    tag_engine      ``63536c3``           placement            -19.5     -642.8      +20.8    n/a        n/a    5,374        39,846
ps4    port_scheduler  near ``87e5c42``      placement            +61.6     0           +21.3    0.099      n/a    3,337        27,409
te3    tag_engine      ``cccceec``           placement            -52.5     -5,000.3    +23.7    0.0996     n/a    5,226        38,477
te4    tag_engine      ``3b14e06``           placement, failed    -23.6     -69.2       +17.1    n/a        n/a    n/a          n/a
                                             floorplan check
te5    tag_engine      ``3b14e06``           placement            +3.6      0           +14.5    n/a        n/a    5,128        37,737
ps5    port_scheduler  ``87e5c42``           placement            +55.7     0           +10.9    0.0997     n/a    3,344        27,420
te6    tag_engine      ``3df1ad4``           placement            +28.1     0           +14.4    0.0988     n/a    5,262        38,477
top1   top             moving                placement, failed    n/a       n/a         n/a      n/a        n/a    n/a          n/a
top2   top             moving                placement, failed    n/a       n/a         n/a      n/a        n/a    n/a          n/a
top3   top             moving                placement, failed    n/a       n/a         n/a      n/a        n/a    n/a          n/a
top4   top             moving                placement            +13.3     0           +15.4    n/a        n/a    1,732        11,483
top5   top             ``c5247bf``           floorplan, failed    n/a       n/a         n/a      n/a        n/a    n/a          n/a
top6   top             ``c5247bf``           placement            +80.5     0           +14.5    n/a        n/a    1,736        11,510
top7   top             ``c5247bf``           placement            -13.8     -29.6       +14.6    0.0997     n/a    1,735        11,499
ps6    port_scheduler  ``5d64798``           routed, sign-off     +0.2      0           +4.5     n/a        0      3,457        28,317
te7    tag_engine      ``73eb247``           placement            +44.7     0           +13.7    n/a        n/a    5,010        36,866
te8    tag_engine      ``73eb247``           global route         +21.4     0           +7.6     0          n/a    5,435        41,153
te6c   tag_engine      ``bb2ddb8``           clock tree, trial    +2.3      0           +7.2     n/a        n/a    5,678        42,560
ps7    port_scheduler  ``5d64798``           routed, sign-off     +28.0     0           -0.2     0          0      3,457        28,310
                                             failed
te9    tag_engine      ``5d64798``           routed, sign-off     +29.1     0           +3.7     0          0      5,435        41,153
                                             failed
ps8    port_scheduler  ``5d64798``           routed, sign-off     +22.5     0           +8.3     0          0      3,459        28,342
                                             passed but for two
                                             old pending rows
te10   tag_engine      ``5d64798``           routed, sign-off     +29.0     0           +11.8    0          0      5,463        41,531
                                             open
ps9    port_scheduler  ``5d64798``           routed, sign-off     +24.8     0           +10.5    0          0      3,460        28,348
                                             passed
te11   tag_engine      ``5d64798``           routed, sign-off     +30.0     0           +11.6    0          0      5,467        41,585
                                             passed
top8   top             ``5d64798``           clock tree, failed   n/a       n/a         n/a      n/a        n/a    n/a          n/a
                                             hold repair
top9   top             ``5d64798``           clock tree, failed   n/a       n/a         n/a      n/a        n/a    n/a          n/a
                                             RSZ-0060
top10  top             ``5d64798``           global route,        n/a       n/a         n/a      343        n/a    n/a          n/a
                                             failed GRT-0232
top11  top             ``5d64798``           routed, GDS, net     -28.5     n/a         +4.9     0          3      n/a          n/a
                                             names lost SPEF
top12  top             ``5d64798``           global route         -123.8    -175.9      -32.1    0          n/a    2,017        13,546
top13  top             ``5d64798``           global route, trial  +9.2      0           +3.3     0          n/a    2,010        13,584
top14  top             ``5d64798``           global route, trial  +21.6     0           +3.4     0          n/a    1,977        13,079
top15  top             ``5d64798``           routed, GDS,         -24.0     -53.8       -3.9     0          3      1,983        13,167
                                             sign-off open
top16  top             ``5d64798``           routed, GDS,         +7.7      0           +1.0     0          3      1,965        12,973
                                             sign-off open
te12   tag_engine      ``921807e``           routed, sign-off     +42.9     0           +11.2    0          0      5,475        41,721
                                             passed
top17a top             ``5d64798``           clock tree, failed   n/a       n/a         n/a      n/a        n/a    n/a          n/a
                                             script error
top17b top             ``5d64798``           global route, trial  -22.6     -109.3      +5.5     0          n/a    2,004        13,294
top17c top             ``5d64798``           global route, trial  +10.1     0           +3.8     0          n/a    2,004        13,293
top18  top             ``921807e``           routed, ECO, GDS,    +22.3     0           +2.6     0          0      2,012        13,439
                                             sign-off passed
top19  top             ``921807e``           global route, trial  -29.3     -138.6      +7.5     0          n/a    2,008        13,397
top20a top             ``921807e``           placement, failed    n/a       n/a         n/a      n/a        n/a    n/a          n/a
                                             FLW-0930
ps10   port_scheduler  ``5d64798``           routed, release      +24.8     0           +10.5    0          0      3,460        28,348
                                             passed
te13   tag_engine      ``921807e``           routed, release      +42.9     0           +11.2    0          0      5,475        41,721
                                             passed
top20  top             ``921807e``           routed, ECO, GDS,    +22.3     0           +2.6     0          0      2,012        13,439
                                             release passed
top19r top             ``64b8cdf``           global route, trial  -29.3     -138.6      +7.5     0          n/a    n/a          n/a
                                             top19 again, paths
ps11   port_scheduler  ``53533d7``           routed, sign-off     +11.3     0           +11.9    0          0      3,458        28,346
                                             passed, recorded
te14   tag_engine      ``53533d7``           routed, sign-off     +35.9     0           +10.6    0          0      5,465        41,581
                                             passed, recorded
top21t top             ``64b8cdf``, trial    global route, trial  +16.5     0           +7.1     0          n/a    2,009        13,412
                                             no leaf trimmed
top21a top             ``d36f74c``           routed, ECO, GDS,    +12.2     0           +0.3     0          0      1,998        13,297
                                             sign-off failed
                                             (slew)
top21b top             ``2c295ae``           routed, ECO, GDS     -4.4      -4.4        +4.1     0          n/a    2,019        13,507
top21c top             ``e6ac918``           routed, ECO, GDS     -1.2      -1.2        -0.6     0          n/a    1,997        13,287
top21d top             ``ae3363c``           routed, ECO, GDS,    -6.0      -6.0        +1.5     0          n/a    2,020        13,510
                                             sign-off failed
                                             (slew, setup)
top21  top             ``4a109c9``           routed, ECO, GDS,    -3.3      -3.3        +2.9     0          0      2,013        13,526
                                             sign-off open
top22a top             ``09ce4ca``           placement, failed    n/a       n/a         n/a      n/a        n/a    n/a          n/a
                                             DPL-0033
top22  top             ``9ad95d7``           routed, ECO, GDS,    +42.2     0           +1.6     0          0      2,022        13,698
                                             sign-off failed
                                             (clock slew at TT)
top22b top             ``e4479f5``           routed, ECO, GDS,    +26.6     0           +5.0     0          n/a    2,020        13,687
                                             recorded
ps12   port_scheduler  ``9600a07``           routed, release      +11.3     0           +11.9    0          0      3,458        28,346
                                             passed
te15   tag_engine      ``9600a07``           routed, release      +35.9     0           +10.6    0          0      5,465        41,581
                                             passed
top23  top             ``9600a07``           routed, ECO, GDS,    +26.6     0           +5.0     0          0      2,020        13,687
                                             release passed
te16   tag_engine      ``97bac24``           routed, sign-off     +29.9     0           +10.7    0          0      5,527        42,068
                                             passed, recorded
ps13   port_scheduler  ``97bac24``           routed, sign-off     -1.3      -1.3        +12.3    0          0      3,495        28,640
                                             fails setup,
                                             recorded
ps13b  port_scheduler  ``97bac24``           ps13 with the        +21.5     0           +12.3    0          0      3,495        28,640
                                             routed ECO,
                                             sign-off passed,
                                             recorded
top24  top             ``97bac24``           routed, ECO, GDS     -35.4     -115.0      +8.7     0          n/a    2,048        13,708
top25  top             ``97bac24``           routed, ECO, GDS,    -70.3     -264.9      n/a      0          n/a    2,026        13,610
                                             sign-off failed
                                             (stopped before
                                             drc)
top25b top             ``97bac24``           top25 with the       -9.6      -22.0       +5.5     0          n/a    2,025        13,601
                                             mended ECO, GDS; no
                                             sign-off yet
top25c top             ``97bac24``           top25b with the      +29.7     0           +5.5     0          0      2,025        13,601
                                             threshold swap;
                                             sign-off 28 passed,
                                             levels failed
ps14   port_scheduler  ``1bb3abd`` with      global route;        +25.7     0           n/a      0          n/a    n/a          n/a
                       the first rule        stopped in routing
ps15   port_scheduler  ``1bb3abd``           routed, sign-off     +42.7     0           +6.7     0          0      3,496        28,624
                                             failed (slew, 9
                                             pins), recorded
top26  top             ``97bac24``           global route on      +15.6     0           +7.8     0          n/a    2,010        13,381
                                             ps15's abstracts
ps16   port_scheduler  ``1bb3abd``           routed, slew         +32.9     0           +8.1     0          0      3,500        28,657
                                             margin, sign-off
                                             passed, recorded
te17   tag_engine      ``97bac24``           routed, sign-off     +29.9     0           +10.7    0          0      5,527        42,068
                                             passed, recorded
top27  top             ``97bac24``           routed, ECO, GDS,    +25.0     0           +3.4     0          0      2,030        13,724
                                             sign-off passed;
                                             flat hold -1.6
top27b top             ``97bac24``           top27's ECO again,   +13.9     0           +1.9     0          0      2,039        13,854
                                             inputs 10 ps
                                             deeper; flat hold
                                             -3.3
top27c top             ``97bac24``           top27's ECO again,   +9.4      0           +9.4     0          0      2,057        14,092
                                             inputs 30 ps
                                             deeper;
                                             sign-off and own
                                             checks passed,
                                             recorded
ps17   port_scheduler  ``1bb3abd``           ps16 again, M3       +32.9     0           +8.1     0          0      3,500        28,657
                                             landings grown;
                                             sign-off passed
te18   tag_engine      ``97bac24``           te17 again, M3       +29.9     0           +10.7    0          0      5,527        42,068
                                             landings grown;
                                             sign-off passed
top28a top             ``97bac24``           top27c again,        +10.8     0           +9.4     0          n/a    2,057        14,092
                                             GDS; M6 bend at
                                             202.28, 93.25
top28b top             ``97bac24``           routed, ECO, GDS,    +17.2     0           +9.2     0          n/a    2,057        14,031
                                             grid vias renamed;
                                             stale abstracts
top28  top             ``97bac24``           routed, ECO, GDS,    +8.8      0           +9.4     0          0      2,057        14,091
                                             on ps17 and te18;
                                             sign-off passed,
                                             recorded
====== ==============  ====================  ===================  ========  ==========  =======  =========  =====  ===========  =======

Records, by title:

- ps1, te1: First synthesis of the partitions (cell counts against the estimates, outlines)
- ps2, ps3: Flow runs that mixed their stages (failed the floorplan check, rerun as ps4)
- ps4, ps5: Port scheduler through placement
- te2 to te6: Tag engine through placement
- the floorplan check seen failing: Floorplan check on a damaged input
- top1 to top7: Top level through placement
- ps6: Port scheduler sign-off
- te7, te8: the tag engine at ``TAG_WIDTH`` 20, placed and globally routed (stage summaries in
  its build folder; hold for te8 is the worst of SS and FF after the tree)
- ps6 to ps8: Port scheduler from placement to GDS (its tree, routing and the root delay)
- te6c, te8 to te10: Tag engine from placement to GDS (the tree trial, routing and static drop)
- top8 to top16: Top level clock tree and routing, first passes
- te12, top17a to top19: Closure pass: scan balance, the tag engine's clock pin and the top's
  repairs
- top20a, ps10, te13, top20: Release 1.0: make signoff from a clean checkout
- top19r, ps11, te14, top21t, top21a to top22b: Outline of 1.6:1 and skew with room
- ps12, te15, top23: Release 1.1: make signoff from a clean checkout
- te16, ps13, ps13b, top24 to top25c, ps14 to ps16, te17, top27 to top27c: Repairs after release 1.1
- ps17, te18, top28a, top28b, top28: Layout faults outside sign-off's DRC windows
- ps17, te18, top28: Own rules for every spacing class (sign-off of ps17, te18 and top28 again)
