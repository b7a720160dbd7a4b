# Scapolite-SCH packet scheduler subsystem

Scapolite-SCH is the four-port bitmap-tree packet scheduler of a router traffic manager, built in
the ASAP7 kit at 892.9 MHz. A tag engine partition (placed once, four lanes) turns each flow event
from the queue manager into a finish tag and a calendar bucket. Four port scheduler partitions each
keep a 2,048-bucket calendar as a bitmap tree in flops with bucket lists in register-file macros,
and send one decision per transmit credit. The top level holds the edge logic, the bus stations
between the partitions and the configuration decode. There are 28 register-file macros.

![Top level after routing](runs/packet_scheduler_routed.png)

The picture is the routed top of run top27c, with the partitions as abstracts; the top's cells
are blue, and red marks the densest spots.
`runs/packet_scheduler_clock.png` shows its clock tree: the lead along the south edge, the H in the
channels and the arm to the tag engine. `runs/packet_scheduler_drop_top18.png` shows the static drop
of release 1.0's top.

**Every level passes sign-off on main's layouts**: SIGNOFF PASS on runs ps17, te18 and top28, with
our own rules for the spacing classes that the kit's deck drops run over each whole die, and the
project's own checks pass on them, flat timing included. Main carries the repairs made after release
1.1 (see "Repairs after release 1.1"). Every level was built from an empty build folder on commit
62c25b8 and then repaired by the commits after it: the partitions' ECO and final stages ran again on
their routing, which is ps16's and te17's, and the top was laid out again from synthesis. Main
counts as signed off only once one `make signoff` from a clean clone gives this result, and none has
run on the final commit.

Release 1.1 (commit 9600a07) passed `make signoff` from a clean clone with SIGNOFF PASS at every
level (runs ps12, te15 and top23) and `signoff run --release`. It misses one target, which its
checks did not see: counted over every clocked element, flops and the 28 register files' clock
pins, its skew across the subsystem is 119.5 ps at SS against 100 ps (flops alone 81.3 ps). Its
SDCs also leave the `scan_enable` tree untimed. Release 1.0 (commit dd85010) stays as it was
released; see "Release 1.0".

## Targets against measured results

Figures for main come from the sign-off runs of ps17, te18 and top28 and the project's own checks
on them (`make own-checks`, flat timing on every level's sign-off outputs). Release 1.1's come
from its release run (ps12, te15, top23; run record "Release 1.1"). The register files have a
typical timing view only, so paths through them are estimates at SS and FF.

| target (specification) | limit | main | release 1.1 | source |
|---|---|---|---|---|
| core clock, setup with 5% OCV | 1,119.9 ps, slack >= 0 | port scheduler +32.9 ps, tag engine +29.9 ps, top +8.8 ps, flat across all levels +19.3 ps (SS, `func`) | +11.3, +35.9, +26.6, flat +11.3 ps | `signoff` slack, flat timing |
| hold at SS and FF | slack >= 0 | port scheduler +8.1 ps, tag engine +10.7 ps, top +9.4 ps; flat +5.3 ps at FF in `func` and in `shift` | +11.9, +10.6, +5.0; flat +3.8, +3.3 ps | `signoff` slack, flat timing |
| uncertainty, port budgets (450 ps, 600 ps on credits) | as specified | in the SDC of every mode; the sdc check passes at every level | same | `signoff` sdc |
| transmit credit to decision | at most 12 cycles | 7 cycles | 7 cycles | bench `workload`, `make check-latency` |
| decisions per port | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench `workload` (goal `bench_decisions_per_kcycle`) |
| insertion delay, clock pin to any flop | at most 595 ps | 460.6 ps at SS, 290.5 ps at FF (flat, late arrival) | 468.1, 304.4 ps | `make check-clock` |
| skew across the subsystem | at most 100 ps (aim 85 ps) | 80.5 ps at SS, 47.3 ps at FF over 19,263 flops and 56 register-file clock pins (flat) | **missed**: 119.5 ps at SS over every flop and register-file read clock pin, 69.2 ps at FF; flops alone 81.3 and 63.8 ps | `make check-clock`; release 1.1's from the tap-arrival report |
| arrival spread at the five taps, SS and FF | at most 25 ps | 8.0 ps at SS, 8.4 ps at FF at the partitions' first clock buffers (flat); the tap-arrival report was not run on top28 (top27c's: 7.1 and 7.3 ps) | 11.7, 12.9 ps (report); 12.4, 13.9 ps (flat) | tap-arrival report, `make check-clock` |
| hold buffers | under 8% of cell area per level | port scheduler 1.32%, tag engine 5.33%, top 6.69% | 1.24%, 5.15%, 5.41% | `make check-cell-mix` |
| SLVT cells | at most 25% per level | 0% at every level | 0% | `make check-cell-mix` |
| starting utilization | 53% per partition | port scheduler 53.14%, tag engine 53.43% | 52.74%, 52.86% | `make check-floorplan-targets` |
| plain channels | at most 12 um | widest 11.976 um | 11.976 um | `make check-floorplan-targets` |
| outline | about 1.6:1; goals 1.57 to 1.63:1 and 62,000 um² at the top, 9,200 and 13,430 um² for the partitions | 315.792 x 196.020 um, 1.611:1, 61,902 um²; port scheduler 103.248 x 88.560 um (9,144 um²), tag engine 76.896 x 172.800 um (13,288 um²) | same | `signoff` goals |
| static IR drop | 3% per rail (1% per partition, 2% top) | port scheduler 0.41%, tag engine 0.44%, top 1.34% | 0.53%, 0.61%, 1.33% | `signoff` ir |
| scan chains at the top pins | within 10% | twelve chains of 1,605 to 1,606 flops (0.1%), all shifting | 1,604 to 1,605 flops | `make check-scan` |
| size | about 114,000 cells | 170,787 placed (port scheduler 28,657 x 4, tag engine 42,068, top 14,091) at `TAG_WIDTH` 20 | 168,652 | stage reports |

## Repairs after release 1.1

These changes are on main and laid out at every level. The run record "Repairs after release 1.1"
in runs/ gives the runs and their figures.

- Decision rate. An insert into empty space that the successor search had passed waited in the
  lookahead queue until C reached it, so a run of 120 one-entry buckets took 184 cycles when a few
  flows were filed about 300 buckets ahead. Such an insert now rewinds the walk to its bucket,
  unless the walk hands on one bucket at most before it, when it takes its sorted place in the
  queue (Design plan, Port scheduler; Design review, cases W1 to W13). The run takes 120 cycles,
  every 1,000-cycle window of a backlogged port holds 1,000 decisions, and an insert behind the
  search costs a cycle at most, as the Interface specification (Throughput) defines it. Credit to
  decision stays at 7 cycles, and an event gives its decision by 15 cycles into C and 22 into
  another bucket.
- Short resets. The RTL's checks rest for 8 cycles after every cycle of reset, and the edge ready
  and valid registers stay low until the level reset that a pulse of one to three cycles starts has
  ended. A reset of one cycle resets the whole subsystem.
- Shift and horizon writes. A weight write restarts the 16-cycle settle like a flow event, so it
  neither refuses the write nor meets its apply in the lane.
- Skew over every clocked element. The clock check, the tap-arrival report and flat timing count
  the register files' read and write clock pins beside the flops. The partitions' clock step feeds
  each register file's buffer from the net nearest the registers' mean and adds delay cells, so
  the register files no longer run a tree level early.
- `scan_enable`. The shift SDCs leave it free, so its tree is timed as data against one shift
  period (Hand-off note, Constraints).
- Tests. The testbench gained a test for each defect, which fails on release 1.1's RTL and passes
  now, tests for the review cases, and `leaf_positions` (runs of one-entry buckets at every
  position of the leaf word), which catches a mutant that halved the rate at some positions. The
  bench still runs in 12 runs, some of which chain tests, and the partitions' sign-off
  configurations now run the same list as the top's.

| level | run | result |
|---|---|---|
| `port_scheduler` | ps17 | **SIGNOFF PASS**, 28 checks, the record written: setup +32.9 ps at SS, hold +8.1 ps at FF, worst slew 0.291 ns at SS, 28,657 cells, static drop 0.41%, gate-level runs 24 of 24, mutants 27 of 30 and 20 of 20 in control logic |
| `tag_engine` | te18 | **SIGNOFF PASS**, 28 checks, the record written: setup +29.9 ps at SS, hold +10.7 ps at FF, 42,068 cells, static drop 0.44%, gate-level runs 24 of 24, mutants 27 of 30 and 19 of 20 |
| `packet_scheduler` | top28 | **SIGNOFF PASS**, 29 checks with levels on ps17's and te18's sign-offs, the record written: setup +8.8 ps at SS, hold +9.4 ps at FF, 14,091 cells, static drop 1.34% with each partition counted at its own sign-off's power; `--only drc --seed 1`, another draw of windows, also passes (128 of 640 windows, no marker beyond the stock rules) |
| own checks | | all six pass: scan (12 chains of 1,605 to 1,606 flops), flat timing (172 of 172), clock (skew 80.5 ps at SS), cell mix, floorplan, and the latency check on the RTL of 47a4436 (7 cycles over 24 trials) |

Layout changes on main, each with its cause in the run record:

- Port scheduler: repair after placement and after global routing aims 20% under the slew limit
  (run ps15 had nine pins up to 0.332 ns against 0.32 ns at SS; ps16's worst is 0.291 ns).
- Partitions: an ECO stage after detailed routing moves the RVT cells of every path at SS under
  10 ps to their LVT twins on the router's database (Partition flow note, Routed ECO).
- Top floorplan: the gates between each `decision<p>_ready` pin and its decision registers stand
  in the registers' box at the pins (run top24 missed setup by 35.4 ps on port 2's, placed in the
  tag channel).
- Top ECO: placement estimates before the extraction, so that nets the repair makes get a wire
  (run top25 fell to -72.8 ps on a `BUFx2` that the slew repair left driving 44 fF); a flop far
  later than the partitions' mean moves beside the driver of its clock; setup is repaired with
  `scan_enable` held at 0 as in `func`; the port budgets are read again before the hold repair and
  the inputs' hold is repaired 30 ps deeper (run top27 held -1.6 ps flat at FF in `shift` on
  `scan_enable` to port 0's credit counter); and the partitions' threshold swap runs on the routed
  top, where a swap that takes hold under its floor is undone (Clock note, Trim on the extraction).
- Grid vias and M3 landings (every level): the top's grid vias take the design's name in front of
  their own, since the top's GDS merges the partitions' via cells by name, and the port scheduler's
  `VIA56_3_2_66_58` has a taller M6 box than the top's via of that name. The routed ECO grows each
  grid stack's M3 landing from 34 to 37 nm, so that a signal wire on the next track, 21 nm away,
  faces a side and not a tip. Our own rules in `signoff/short_edges.drc` measure every spacing class
  that sign-off judges by the lengths of both facing edges, in every level's sign-off (`decks.own`),
  since the kit's deck drops most of their markers; whole dies of ps17, te18 and top28 have none
  (Partition flow note, Power grid; Floorplan note, Power grid; run record "Own rules for every
  spacing class").

Open on main: the mutants that survive (three in each partition's draw, two in the top's) are in
the Verification note; two of the port scheduler's were not studied, and the top's draw left the
fourth-slot form of `earlier` stuck at 1 in `pop_below_insert`, which no run catches. Design
review case W9 has no directed test. Sign-off runs the kit's deck on a draw of windows (36 of 99
in a port scheduler, 128 of 640 at the top), and the whole deck was not run on a whole die: on a
port scheduler its front-end rules had not finished after half an hour and were stopped. On
whole dies only the bend rules of M4 to M7 (top28) and our short-edge rules (every level) ran. No
`make signoff` has run from a clean clone of the final commit, and no hand-off package or
`--release` run has been made from main.

`.ci/run` on a clean clone of commit 47a4436 with an empty `HOME` passed all 15 steps in 754 s
(12.6 minutes), beside one compile of the latency check (Partition flow note, Continuous
integration); the commits after it change only the README.

## Release 1.1

Release 1.1 is commit 9600a07. The release run cloned it into an empty folder with an empty build
folder and ran `make signoff` once: both partitions and the top rebuilt from synthesis to GDS, the
top with its ECO stage, sign-off of each level, and the project's own checks. `signoff run
signoff/NAME.toml --release` then passed at every level, and `make handoff` built the hand-off
package on commit d82489d, which differs from the release commit only in documents and run
records. The run record "Release 1.1" in runs/ gives its times and results. The RTL
and the testbench are those of release 1.0.

| level | run | `make signoff` | `--release` |
|---|---|---|---|
| `port_scheduler` | ps12 | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks |
| `tag_engine` | te15 | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks |
| `packet_scheduler` | top23 | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 30 checks |
| own checks | | all six pass (scan, flat timing, clock, cell mix, floorplan, latency) | |

What changed against release 1.0, and what it gained:

- Outline: 315.792 x 196.020 um, 1.611:1 (was 1.70:1), inside the locked goals of 1.57 to 1.63:1
  and 62,000 um². The partitions were reshaped at the same 53% starting utilization, and every
  plain channel stays at or under 11.976 um (Floorplan note, Outline; Design review, cases O1 to
  O6).
- Skew: 81.3 ps at SS and 63.8 ps at FF across the subsystem (was 92.3 and 60.0 ps), within the
  aim of 85 ps. The top's ECO trims its own early flops onto delay buffers on the extraction
  (Clock note, Trim on the extraction). The top's setup and hold did not give way: +26.6 and
  +5.0 ps (were +22.3 and +2.6 ps), and flat hold at FF is +3.8 ps in `func` (was +1.0 ps). Flat
  setup fell from +24.8 to +11.3 ps, on a path inside each port scheduler that its own sign-off
  reads the same, lost with the partition's new shape (run ps11), not at the top or its
  boundaries.
- The decision outputs' pointers, count and response flags stand with the pin register at the
  decision-ready pins, which took the top's worst decision-ready path from -3.3 ps (run top21) to
  +40.3 ps (run top22b; Floorplan note, Decision output registers).
- The tap-arrival report times every flop in place and equals flat timing (468.1 and 81.3 ps at
  SS, 304.4 and 63.9 ps at FF); the package's SDCs are plain SDC, one per mode and corner, and
  the SDC check finds every worst slack equal to the own SDCs' (Hand-off note, Constraints).
- CI runs its steps in three groups side by side: 709 s on a clean clone (was 32 minutes); on
  the slower machine that CI now runs on, 1,137 s (19.0 minutes) on a clean clone of a16dcc5
  (Partition flow note, Continuous integration).

Open, and stated in the Hand-off note:

- Every level synthesized above its cell estimate (168,652 placed cells against about 114,000),
  the tag engine by a factor of two. `TAG_WIDTH` is 20, the smallest accepted width, which comes
  nearest the planned size.
- The register files have a typical timing view only (10% derate at every corner) and empty
  layout cells in the GDS, which integration must fill.
- Sign-off's mutant draw leaves 3 of 30 uncaught in each partition and 1 in the top, all above
  the bar; the Verification note gives the survivors studied.
- The meaning of the backlog flag (clear means the flow is empty) must be confirmed with the queue
  manager's owner (Design plan, Integration notes).

### Hand-off package of release 1.1

```
make signoff
make handoff HANDOFF_RUNS="port_scheduler=ps12 tag_engine=te15 packet_scheduler=top23"
```

The package is described in the Hand-off note; release 1.0's section below says how it is made.

## Release 1.0

Release 1.0 is commit dd85010. The release run cloned it into an empty folder with an empty build
folder and ran `make signoff` once: both partitions and the top rebuilt from synthesis to GDS, the
top with its ECO stage, sign-off of each level, and the project's own checks. `make handoff` then
built the hand-off package, and `signoff run signoff/NAME.toml --release` passed at every level.
The run record "Release 1.0" in runs/ gives its times and results, and the two earlier starts
that stopped (a machine restart, and a missing chain-length file that only a clean build showed,
fixed in dd85010). The RTL was frozen at commit 5d64798, and only the scan ports of the tag engine
and the top changed since, for the scan balance (Design plan, RTL freeze).

| level | run | `make signoff` | `--release` |
|---|---|---|---|
| `port_scheduler` | ps10 | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks |
| `tag_engine` | te13 | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks |
| `packet_scheduler` | top20 | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 30 checks |
| own checks | | all six pass (scan, flat timing, clock, cell mix, floorplan, latency) | |

Closed: every target of the specification, as the table above gives it, and the hand-over: the
subsystem GDS and abstract, the partition budgets, the H-tree script with its tap-arrival report,
and flat timing reports of both modes at SS and FF. `signoff/pending` is empty.

Open, and stated in the Hand-off note:

- Every level synthesized above its cell estimate (168,552 placed cells against about 114,000),
  the tag engine by a factor of two. `TAG_WIDTH` is 20, the smallest accepted width, which comes
  nearest the planned size.
- The register files have a typical timing view only (10% derate at every corner) and empty
  layout cells in the GDS, which integration must fill.
- The outline is 1.70:1 against the specification's "about 1.6:1" (Floorplan note, Outline).
- Skew across the subsystem is 92.3 ps at SS against 100 ps. The latest flops are port 0's
  decision FIFO, whose clock gate joins the tag channel's tree on a net about 30 ps later than
  its target (Clock note, Measured arrivals).
- Sign-off's mutant draw leaves 3 of 30 uncaught in each partition and 1 in the top, all above
  the bar; the Verification note gives the survivors studied and why no rule at the ports bounds
  them.
- The meaning of the backlog flag (clear means the flow is empty) must be confirmed with the queue
  manager's owner (Design plan, Integration notes).

### Hand-off package

```
make signoff
make handoff HANDOFF_RUNS="port_scheduler=ps10 tag_engine=te13 packet_scheduler=top20"
```

`make handoff` writes `build/handoff/`: the subsystem GDS with the partitions merged in, the
top's LEF and Liberty at SS, TT and FF, each level's netlist, SPEF per corner and SDC per mode,
the H-tree scripts with the tap-arrival report at SS and FF, the four flat timing sessions, the
Partition budgets and the Hand-off note, a package check (GDS in KLayout, LEF in OpenROAD) and a
manifest of every file with its size, checksum, commit and run. It starts no flow stage and names
the target to run for any input that is missing or stale. The Hand-off note describes each file.

## Using it

Tools the project needs: the machine's `signoff` command (the project's sign-off), the OpenROAD
flow scripts with their ASAP7 platform in `$FLOW_HOME`, Yosys with its built-in `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.11.

The test command is `make test`: the project's quick checks (scenario files equal to what the
reference model writes, the four-state reset simulation in Icarus, and that simulation seen to fail
on a design held in reset, and the bump list of the top's sign-off configuration against the outline
and its M9 straps, seen to fail on a point moved off its strap, and our own short-edge rules on a
layout with one gap 1 nm under each limit and one at it). CI (`.ci/run`) also runs the sign-off command's function checks at every
level, the port scheduler's flow through placement with its floorplan and scan check, and the early
checks of every level, in three groups side by side on pinned cores (Partition flow, Continuous
integration).

| command | what it does |
|---|---|
| `make test` | the quick checks |
| `make NAME-STAGE`, `make NAME` | a partition (`port_scheduler`, `tag_engine`) up to a stage, or through the placement report |
| `make abstracts`, `make packet_scheduler` | the partitions' abstracts, and the top through the placement report |
| `make packet_scheduler-finish`, `make packet_scheduler-htree` | the top through its clock tree, routing and GDS, and the tap-arrival report |
| `make own-checks` | the project's checks of the targets that sign-off does not measure |
| `signoff run signoff/NAME.toml --out build/signoff/NAME` | sign-off of a level |
| `make signoff` | every level rebuilt to GDS, sign-off of each into `build/signoff/NAME`, then the own checks (hours, outside CI); `SIGNOFF_ARGS=--record` also renews `runs/signoff.csv` |
| `make handoff HANDOFF_RUNS=...` | the hand-off package in `build/handoff/` with its manifest and check (Hand-off note) |

`build/` is the build folder; a link to a folder under /var/cache keeps it out of the checkout.

## Documents

The design is described in doc/ (reStructuredText): the Interface specification (ports, words,
registers, scheduling rules), the Design plan (structure, sizes, floorplan, clocking, budgets), the
Design review, the unit notes of the top level, tag engine and port scheduler, the Partition flow,
the Floorplan note, the Clock note, Verification, Project checks, the Partition budgets and the
Hand-off note. runs/ holds the runs table and a record of each run that decided something.
