Closure pass: scan balance, the tag engine's clock pin and the top's repairs
============================================================================

The first full pass (runs ps9, te11, top16) left the top open on data and clock slew, three M6
markers at the tag engine's clock pin and static drop, flat timing with 392 bare nets and a hold
miss, and scan chains 53% apart. This pass rebuilt the tag engine (te12) and the top (top18) by
``make`` from the committed flow. The port scheduler's stitch step reran on the changed script and
wrote a byte-identical database, so make kept the rest of run ps9.

Tag engine (run te12)
---------------------

Two changes, both in the tag engine's own files: four scan chains (``scan_in[3:0]``), split by x
into four regions of 1,325 flops, and the clock pin drawn 0.48 x 0.032 um, the arm's wire width,
on an M6 track. The top now places the tag engine at y = 11.904 um, a multiple of 0.192 um (the
common pitch of M4 and M6 tracks), so that the pin lies on one of the top's M6 tracks too. The
run used eight threads on cores 4 to 11 (``make tag_engine-finish``), which took detailed routing
from 68 to 40 minutes.

======================  =============  =============
figure                  te11           te12
======================  =============  =============
setup WNS SS, final     +30.0 ps       +42.9 ps
hold WNS FF, final      +11.6 ps       +11.2 ps
mean latency SS         199.2 ps       200.7 ps
router violations       0              0
cells                   41,585         41,721
hold buffers            5.14%          5.28%
static drop             0.54%          0.44%
mutants caught          27 of 30       27 of 30
sign-off                PASS           PASS (29 checks)
======================  =============  =============

Top trials on the old abstracts (runs top17a to top17c)
-------------------------------------------------------

The top's changes were judged at global routing in a separate worktree, with te11's and ps9's
abstracts and the RTL before the scan change, on four threads.

- top17a stopped in the tree stage on a float passed to ``ord::dbu_to_microns`` in the new leaf
  buffer step.
- top17b (leaf buffers, bar-sized arm, slew margin 25%, hold margin 8 ps) reached global routing
  at -22.6 ps. The worst path ran from ``decision2_ready`` through three long wires to port 2's
  decision register, which the placer had put in the tag channel, 80 um from its pins. Only 30 of
  port 2's 166 decision flops stood in the west strip, in top16 as well.
- top17c placed each port's 19 decision register flops at their pins in the west strip before
  global placement, as the stations are placed. Global routing then read +10.1 ps at SS and
  +3.8 ps of hold at FF, with skew down from 137.9 to 92.3 ps on the router's estimate.

A repair of slew and hold on the extracted database, as a hook after detailed routing, was tried
on a copy of top16's routed database. Extraction read setup +7.15 ps and hold -0.49 ps; repair
found 37 slew misses (13 buffers, 10 cells resized) and 89 hold endpoints (74 buffers). The
second detailed route in that session then started over from the guides beside the old wires::

    [INFO FLW-0070] 97 cells new or changed, 195 nets routed again
    ...
        Completing 60% with 278959 violations.

against 1,420 at that point of a first route. The run was stopped and the hook taken out of the
flow, so the fix rests on the slew margin at placement and global routing.
