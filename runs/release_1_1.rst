Release 1.1: make signoff from a clean checkout (runs ps12, te15, top23)
========================================================================

The release run rebuilt every level from a clean clone of commit 9600a07 with an empty build
folder (a link to a new folder under /var/cache), by one ``make signoff``: both partitions to
GDS, the top to GDS over their views, sign-off of each level, and the project's own checks. It
gave ``SIGNOFF PASS`` at every level and every own check passed. ``signoff run --release`` passed
at every level, and ``make handoff`` then built the package. Every figure compared equals that of
the closure runs ps11, te14 and top22b, so the figures that the README and the notes give from
those runs stand.

Commit 9600a07 holds the top's fixes of runs top22 and top22b and the top's record from top22b
(run record "Outline of 1.6:1 and skew with room"). Its ``signoff/pending`` still carried the
project's own row for flat timing from run top21, which the sign-off command does not read; flat
timing passed in the release run, and the row was removed after it (commit d77d902).


Times
-----

The run started at 05:06:47 UTC. The partitions used their pinned counts (port scheduler four
threads on cores 0 to 3, tag engine eight on cores 4 to 11), the top eight threads on cores 4 to
11, and sign-off four threads for each partition and eight for the top.

=================================================  ===========  ========
step                                               finished     minutes
=================================================  ===========  ========
tag engine, synthesis to GDS                       05:52        45
port scheduler, synthesis to GDS                   05:59        52
top: views, synthesis, placement                   06:06        7
top: tree, global routing                          06:12        6
top: detailed routing                              06:30        18
top: ECO and second routing, GDS                   06:48        19
port scheduler sign-off (beside the top's flow)    06:21        22
tag engine sign-off (beside the top's flow)        06:23        24
top sign-off                                       07:11        23
own checks                                         07:18        7
=================================================  ===========  ========

``make signoff`` took 2 h 12 min in all (``real 131m38.571s``) and exited 0, against 2 h 55 min
for release 1.0.

The partitions' release runs (``signoff run signoff/NAME.toml --release``, three threads each on
cores 0 to 2 and 12 to 14) ran from 06:33, once their sign-off runs had ended and while the top
was being routed. The top's release run (four threads on cores 0 to 3) ran from 06:57 beside the
top's sign-off run of ``make signoff``. Neither order changes a result, since each run judges the
final databases and writes only to its own folder.


Results
-------

Every stage database of the partitions (placement, tree, global routing, final) and their final
netlists are byte-identical to those of runs ps11 and te14, which were built on this machine from
commit 53533d7 at the same thread counts. The top's placement, tree, routed (before the ECO) and
final databases and its final netlist are byte-identical to run top22b's; its global routing
database differs in 8 bytes of 28 MB, and the stage summaries after the final stage are equal in
every line.

==================  ========  ========  ==============  ===========  =======  ========
level               run       make      ``--release``   setup SS     hold FF  cells
                              signoff                   ps           ps
==================  ========  ========  ==============  ===========  =======  ========
port scheduler      ps12      PASS, 29  PASS, 29        +11.3        +11.9    28,346
tag engine          te15      PASS, 29  PASS, 29        +35.9        +10.6    41,581
top                 top23     PASS, 30  PASS, 30        +26.6        +5.0     13,687
==================  ========  ========  ==============  ===========  =======  ========

Sign-off lines of the release runs::

    SIGNOFF PASS port_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tag_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS packet_scheduler: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that the three sign-off runs of ``make signoff`` report equals that of the sign-off
runs of ps11, te14 and top22b on this machine, except the bench's wall time
(``rtl_simulation_s``). The top's figures: setup +26.6 ps at SS, hold +5.0 ps at FF, die 315.792 x
196.020 um (1.611:1, goal 1.57 to 1.63) and 61,902 um², static drop 1.33% on VDD and 1.22% on VSS,
worst data slew 256.4 ps at SS, worst clock slew 36.2 ps at TT, port skew 48.0 ps at SS (limit
56.0 ps), 29 of 30 mutants caught, DRC clean on 258 rules, LVS by trace clean, and the record
check passed on all 20 recorded figures. The routed and clock pictures drawn from top23 have no
pixel that differs from those of top22b in runs/ (ImageMagick ``compare -metric AE``: 0).

The own checks passed, every item, with the same lines as on the closure runs:

=====================  ===============================================================================
check                  release run
=====================  ===============================================================================
scan shift             7, 11 and 49 items: chains of 1,433 (port scheduler), 1,325 (tag engine), and
                       1,604 to 1,605 flops at the top pins, each shifting the pattern through
flat timing            172 items: every loaded net annotated at every level; ``func`` setup +11.3 ps
                       at SS (inside each port scheduler), hold +3.8 ps at FF; ``shift`` setup
                       +7,365.5 ps, hold +3.3 ps at FF; least boundary hold +12.5 ps
clock targets          8 items: insertion 468.1 and 304.4 ps, skew 81.3 and 63.8 ps, spread at the
                       partitions' first clock buffers 12.4 and 13.9 ps (SS and FF)
cell mix               6 items: hold buffers 1.24%, 5.15% and 5.41%, SLVT 0% at every level
floorplan targets      16 items: utilization 52.74% and 52.86%, widest plain channel 11.976 um
credit to decision     7 cycles over 24 trials
=====================  ===============================================================================

``runs/packet_scheduler_flat_timing.txt`` holds the flat check's and the clock check's lines of
this run.


Hand-off package
----------------

``make signoff`` ended at 07:18. The release clone was then moved on to commit d82489d, which
differs from 9600a07 only in documents, run records and the project's own pending row
(``git diff --name-only`` lists README.md, doc/, runs/ and signoff/pending), so that the package
carries the Hand-off note and the Partition budgets note of release 1.1. No flow input changed,
and ``make handoff`` starts no flow stage.
``make handoff HANDOFF_RUNS="port_scheduler=ps12 tag_engine=te15 packet_scheduler=top23"`` ran
from 07:29 on cores 4 to 11 and took 7 minutes 10 seconds. It wrote 116 files and the manifest,
520 MB without its work folder. Its checks passed:

- package check 13 of 13: LEF and GDS both 315.792 x 196.020 um, LEF pins equal to the netlist's
  ports;
- SDC check 36 of 36: every packaged SDC, per mode and corner, gives the same worst setup and hold
  slack as the level's own SDC;
- tap-arrival report against flat timing 4 of 4: 468.1 and 81.3 ps at SS, 304.4 ps and 63.9 ps
  (flat 63.8 ps) at FF. The report is committed as ``runs/packet_scheduler_tap_arrivals.rpt``.

The manifest names commit d82489d with a clean work tree, the runs ps12, te15 and top23 and
sign-off's verdict PASS at every level.


Not run or not compared
-----------------------

- The partitions' routed databases before their final stage were not compared byte by byte; the
  stages listed under Results were.
- The top's global routing database differs from top22b's in 8 bytes; what those bytes hold was
  not traced, and every later database is byte-identical.
- The release run's databases were not kept: the machine that held them was shut down after the
  run, and the records here come from its logs as read before then.
- CI's ``.ci/run`` ran on clean clones after the release, on a slower machine: 1,295 s on commit
  50456d3, then 1,137 s on a16dcc5, which writes the abstract views side by side (Partition flow
  note, Continuous integration).

