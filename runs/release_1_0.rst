Release 1.0: make signoff from a clean checkout (runs ps10, te13, top20)
========================================================================

The release run rebuilt every level from a clean clone of commit dd85010 with an empty build
folder (a link to a new folder under /var/cache), by one ``make signoff``: both partitions to
GDS, the top to GDS over their views, sign-off of each level, and the project's own checks. It
gave ``SIGNOFF PASS`` at every level and every own check passed. ``make handoff`` then built the
package, and ``signoff run --release`` passed at every level. Every figure compared equals that
of the closure runs ps9, te12 and top18, so the README's figures stand.

The run is the third start. The first two stopped, and neither result is used.


First and second starts
-----------------------

The first start, in an earlier session on commit f13269b, was ended by a machine restart while
the top was being built. Before it ended, its partitions' databases after placement, the tree,
global routing, detailed routing and the final stage had been compared with those of runs ps9 and
te12 and were byte-identical.

The second start (11:18 UTC, commit d08327d) built both partitions in 57 minutes and stopped in
the top's first global placement, where the scan segments are sized from the partitions' chain
lengths::

    [ERROR FLW-0930] /work/release/build/abstracts/tag_engine.scan is missing, so the
    partition's chain lengths are unknown
    make[1]: *** [flow/packet_scheduler/rules.mk:67: build/packet_scheduler/stamps/stitch.done] Error 2

The chain lengths are written by the partition's LEF session. Commit 9134599 had made that
session skip the chain trace in a level that contains partitions, and took any block master for a
partition. The register files are block masters too, so neither partition's lengths were written
any more. The closure builds still held the files from before that change, and only a clean build
showed the fault. Both partitions' sign-off runs passed in that start (29 checks each), and the
top's failed for want of a database.

The fix (dd85010) counts a block master as a partition only when it has a scan input. The LEF
rule now fails at once when the chain lengths are missing; with the old script it stopped with
``test -s build/abstracts/tag_engine.scan`` as it should. With the fix the sessions wrote two
chains of 1,433 flops for the port scheduler and four of 1,325 for the tag engine, the lengths of
the closure runs.


Times
-----

The third start ran from 13:01 UTC on commit dd85010. The partitions used their pinned counts
(port scheduler four threads on cores 0 to 3, tag engine eight on cores 4 to 11), the top eight
threads on cores 4 to 11, and sign-off four threads for each partition and eight for the top.

=================================================  ===========  ========
step                                               finished     minutes
=================================================  ===========  ========
tag engine, synthesis to GDS                       13:55        54
port scheduler, synthesis to GDS                   14:08        67
top: views, synthesis, placement                   14:18        10
top: tree, global routing                          14:25        7
top: detailed routing                              14:48        23
top: ECO and second routing, GDS                   15:11        23
port scheduler sign-off (beside the top's flow)    14:31        22
tag engine sign-off (beside the top's flow)        14:35        27
top sign-off                                       15:45        34
own checks                                         15:55        10
=================================================  ===========  ========

``make signoff`` took 2 h 55 min in all (``real 174m40.601s``) and exited 0.

The partitions' release runs (``signoff run signoff/NAME.toml --release``, three threads each on
cores 0 to 2 and 12 to 14) ran from 14:38, once their sign-off runs had ended and while the top
was being routed, and took 25 and 32 minutes. The top's release run (six threads) ran from 15:13
beside the top's sign-off run of ``make signoff``. ``make handoff`` ran after ``make signoff``
ended. Neither order changes a result, since each run judges the final databases and writes only
to its own folder.


Results
-------

Every stage database of the partitions (placement, tree, global routing, detailed routing, final)
and their final netlists are byte-identical between the second and the third start. The
extracted SPEF and the GDS differ only in the date that they carry.

==================  ========  ========  ==============  ===========  =======  ========
level               run       make      ``--release``   setup SS     hold FF  cells
                              signoff                   ps           ps
==================  ========  ========  ==============  ===========  =======  ========
port scheduler      ps10      PASS, 29  PASS, 29        +24.8        +10.5    28,348
tag engine          te13      PASS, 29  PASS, 29        +42.9        +11.2    41,721
top                 top20     PASS, 30  PASS, 30        +22.3        +2.6     13,439
==================  ========  ========  ==============  ===========  =======  ========

Sign-off lines of the release runs::

    SIGNOFF PASS port_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tag_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS packet_scheduler: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the partitions' release runs the static drop is 0.41% (VDD) and 0.37% (VSS) in the port
scheduler and 0.44% and 0.38% in the tag engine, DRC ran 258 rules without a marker, and the
mutant draw caught 27 of 30 at each (90%, bar 85%). The record check compared every figure with
``runs/signoff.csv`` and passed.

The top's final stage summary reads as top18's: setup +22.3 ps at SS, hold +2.7 ps at FF, skew
92.3 ps at SS and 60.0 ps at FF, 13,439 cells, hold buffers 4.49% of cell area, no overflow and no
router violation.

The top's sign-off judged 30 checks, one more than in run top18, because its ``levels`` check now
found both partitions' sign-off runs of the same build (``tag_engine: build/signoff/tag_engine/
report.json says PASS``). Its figures equal top18's: setup +22.3 ps at SS, hold +2.6 ps at FF,
static drop 1.58% on VDD and 1.14% on VSS, worst data slew 282.7 ps at SS, worst clock slew
45.7 ps at TT, port skew 36.8 ps at SS (limit 56.0 ps), 29 of 30 mutants caught, DRC clean on 258
rules (2,063 s) and LVS by trace clean (852 s). The routed picture drawn from top20 has no pixel
that differs from ``runs/packet_scheduler_routed.png`` of top18, and the same holds for the clock
picture, so both stay as committed.

The own checks passed, every item:

=====================  ===============================================================================
check                  release run
=====================  ===============================================================================
scan shift             7, 11 and 49 items: chains of 1,433 (port scheduler), 1,325 (tag engine), and
                       1,604 to 1,605 flops at the top pins, each shifting the pattern through
flat timing            172 items: every loaded net annotated at every level; ``func`` setup +24.8 ps
                       at SS, hold +1.0 ps at FF; ``shift`` setup +7,370.1 ps, hold +1.5 ps at FF;
                       least boundary hold +15.9 ps (the tag engine's scan ports)
clock targets          8 items: insertion 473.1 and 300.7 ps, skew 92.3 and 60.0 ps, spread at the
                       partitions' first clock buffers 11.1 and 12.0 ps (SS and FF)
cell mix               6 items: hold buffers 1.16%, 5.28% and 4.49%, SLVT 0% at every level
floorplan targets      16 items: utilization 53.06% and 52.81%, widest plain channel 11.976 um
credit to decision     7 cycles over 24 trials
=====================  ===============================================================================


Hand-off package
----------------

``make handoff HANDOFF_RUNS="port_scheduler=ps10 tag_engine=te13 packet_scheduler=top20"`` ran
at 15:59 after ``make signoff`` had ended and took 1 minute 45 seconds on cores 4 to 11. It wrote
108 files and the manifest, 522 MB without its work folder, and its check passed all 13 items::

    PASS port_scheduler placements: 4 in the GDS, 4 in the netlist
    PASS packet_scheduler LEF pins equal the netlist ports: 243 signal pins, 243 ports
    PASS packet_scheduler LEF size equals the GDS outline: LEF 323.136 x 190.080 um, GDS 323.136 x 190.080 um
    hand-off package: 13 passed, 0 failed

The manifest names commit dd85010 with a clean work tree, the runs ps10, te13 and top20 and
sign-off's verdict PASS at every level. The top's LEF session, the one that skips the chain trace
in a level with partitions, ran through with the fix. The tap-arrival report in the package
equals ``runs/packet_scheduler_tap_arrivals.rpt`` of top18 line for line (spread 10.2 ps at SS and
10.8 ps at FF), apart from the line that names the run.


Not run or not compared
-----------------------

- The closure runs' databases were not kept on this machine, so the third start was compared
  with them by figures only. The byte comparison with ps9 and te12 is the first start's.
- The top's databases were compared with top18 by the stage summary and the sign-off figures,
  not byte by byte.
