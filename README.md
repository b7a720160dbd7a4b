# Scapolite-SCH packet scheduler subsystem

Scapolite-SCH is the four-port bitmap-tree packet scheduler of a router traffic manager, built in
the ASAP7 kit at 892.9 MHz. A tag engine partition (placed once, four lanes) turns each flow event
from the queue manager into a finish tag and a calendar bucket. Four port scheduler partitions each
keep a 2,048-bucket calendar as a bitmap tree in flops with bucket lists in register-file macros,
and send one decision per transmit credit. The top level holds the edge logic, the bus stations
between the partitions and the configuration decode. There are 28 register-file macros.

![Top level after routing](runs/packet_scheduler_routed.png)

The picture is the routed top (run top18; drawn again from the release run top20, not one pixel
differs), with the partitions as abstracts; the top's cells are
blue, and red marks the densest spots. `runs/packet_scheduler_clock.png` shows its clock tree: the
lead along the south edge, the H in the channels and the arm to the tag engine.
`runs/packet_scheduler_drop_top18.png` shows its static drop.

**Release 1.0 is signed off.** One `make signoff` from a clean clone of commit dd85010 rebuilt
every level to GDS and gave SIGNOFF PASS at the port scheduler (run ps10), the tag engine (te13)
and the top (top20), and every project check passed. `signoff run --release` then passed at every
level. Flat timing with extracted parasitics across both levels meets setup and hold at SS and FF
in both modes. See "Release 1.0" below.

**Main has moved on toward release 1.1 and is not signed off as a whole.** The partitions are
reshaped for an outline of 1.611:1 (315.792 x 196.020 um, against 1.70:1 in release 1.0), and the
port scheduler (run ps11) and the tag engine (te14) pass sign-off on their new shapes. The top
(run top21) passes 28 of sign-off's checks: after its ECO, which now trims the clock on the
extraction, one path from `decision2_ready` to port 2's write pointer misses setup by 3.3 ps at
SS, and its record waits for a passing run. Both stand in `signoff/pending`, so its verdict is
SIGNOFF OPEN, with flat timing's setup miss of 4.4 ps on the same path. See "After release 1.0" below; the table that follows gives
release 1.0's figures.

## Targets against measured results

Figures come from the release run (run record "Release 1.0" in runs/): ps10 and te13 for the
partitions, top20 for the top, and flat timing on the sign-off outputs of all three. They equal
those of the closure runs ps9, te12 and top18 in every figure compared. The register files have a
typical timing view only, so paths through them are estimates at SS and FF.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, setup with 5% OCV | 1,119.9 ps, slack >= 0 | port scheduler +24.8 ps, tag engine +42.9 ps, top +22.3 ps, flat across both levels +24.8 ps (SS, `func`) | `signoff` slack, flat timing |
| hold at SS and FF | slack >= 0 | port scheduler +10.5 ps, tag engine +11.2 ps, top +2.6 ps; flat +1.0 ps at FF in `func`, +1.5 ps in `shift` | `signoff` slack, flat timing |
| uncertainty, port budgets (450 ps, 600 ps on credits) | as specified | in the SDC of every mode; the sdc check passes at every level | `signoff` sdc |
| transmit credit to decision | at most 12 cycles | 7 cycles | bench `workload`, `make check-latency` |
| decisions per port | 1,000 per 1,000 cycles | 1,000 | bench `workload` (goal `bench_decisions_per_kcycle`) |
| insertion delay, clock pin to any flop | at most 595 ps | 473.1 ps at SS, 300.7 ps at FF (flat, late arrival) | `make check-clock` |
| skew across the subsystem | at most 100 ps | 92.3 ps at SS, 60.0 ps at FF (flat) | `make check-clock` |
| arrival spread at the five taps, SS and FF | at most 25 ps | 10.2 ps at SS, 10.8 ps at FF (tap-arrival report); 11.1 and 12.0 ps at the partitions' first clock buffers in flat timing | `runs/packet_scheduler_tap_arrivals.rpt`, `make check-clock` |
| hold buffers | under 8% of cell area per level | port scheduler 1.16%, tag engine 5.28%, top 4.49% | `make check-cell-mix` |
| SLVT cells | at most 25% per level | 0% at every level | `make check-cell-mix` |
| starting utilization | 53% per partition | port scheduler 53.06%, tag engine 52.81% | `make check-floorplan-targets` |
| plain channels | at most 12 um | widest 11.976 um | `make check-floorplan-targets` |
| outline (goal of the locked limits) | port scheduler 9,200, tag engine 13,430, top 62,000 um² | 9,107, 13,292 and 61,422 um² | `signoff` goals |
| static IR drop | 3% per rail (1% per partition, 2% top) | port scheduler 0.41%, tag engine 0.44%, top 1.58% on VDD, 1.14% on VSS (`runs/packet_scheduler_drop_top18.png`) | `signoff` ir |
| scan chains at the top pins | within 10% | twelve chains of 1,604 to 1,605 flops (0.1%), all shifting | `make check-scan` |
| size | about 114,000 cells | 168,552 placed (port scheduler 28,348 x 4, tag engine 41,721, top 13,439) at `TAG_WIDTH` 20 | stage reports |

## After release 1.0

Work toward release 1.1 has landed on main: the outline of about 1.6:1, a tighter balance of the
top's own clock branch, a tap-arrival report that agrees with flat timing, hand-off SDCs that stand
alone, and CI in three groups side by side. The release run from a clean checkout is still to do.
Figures below come from builds that make made from committed files at pinned thread counts: the
partitions from commit 53533d7 (runs ps11 and te14), the top from commit 4a109c9 (run top21),
and flat timing on the three sign-off runs' outputs (run record "Outline of 1.6:1 and skew with
room").

| figure | limit or aim | main (ps11, te14, top21) | release 1.0 |
|---|---|---|---|
| outline | 1.57 to 1.63:1, at most 62,000 um² | 315.792 x 196.020 um, 1.611:1, 61,902 um² | 323.136 x 190.080 um, 1.700:1 |
| partitions' outlines | 9,200 and 13,430 um² | port scheduler 103.248 x 88.560 um (9,144 um²), tag engine 76.896 x 172.800 um (13,288 um²) | 105.408 x 86.400, 79.920 x 166.320 um |
| setup at SS | slack >= 0 | port scheduler +11.3 ps, tag engine +35.9 ps, top -3.3 ps (one endpoint), flat -4.4 ps on the same path | +24.8, +42.9, +22.3, flat +24.8 ps |
| hold at FF | slack >= 0, 5 ps inside each partition | port scheduler +11.9 ps, tag engine +10.6 ps, top +2.9 ps, flat +4.8 ps in `func`, +3.5 ps in `shift` | +10.5, +11.2, +2.6, flat +1.0 ps |
| skew across the subsystem | 100 ps, aim 85 ps | 80.9 ps at SS, 60.9 ps at FF (flat) | 92.3 ps at SS, 60.0 ps at FF |
| insertion delay | 595 ps | 467.4 ps at SS, 294.3 ps at FF (flat, late arrival) | 473.1 ps at SS, 300.7 ps at FF |
| static IR drop | 1% per partition, 2% top | port scheduler 0.53%, tag engine 0.61%, top 1.33% | 0.41%, 0.44%, 1.58% |
| hold buffers | under 8% of cell area | port scheduler 1.24%, tag engine 5.15%, top 4.68% | 1.16%, 5.28%, 4.49% |

Open on main, and listed in `signoff/pending`: the top's setup miss of 3.3 ps at SS on one path,
from `decision2_ready` through a long wire to port 2's write pointer, which the ECO's routing moved
between -4.4 and +13.7 ps over five runs of the same routed database (run record, Top on the new
outline), the same miss in flat timing (-4.4 ps), and the top's record. Skew meets the aim of
85 ps, but with that setup given back, so the skew item is open too. `make handoff` on these
runs built the package with its checks passing: the tap-arrival report equals flat timing, and
the package now holds one plain SDC per mode and corner, whose worst slacks equal the own SDCs'
(Hand-off note, Constraints).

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
and its M9 straps, seen to fail on a point moved off its strap). CI (`.ci/run`) also runs the sign-off command's function checks at every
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
| `make signoff` | every level rebuilt to GDS, sign-off of each into `build/signoff/NAME`, then the own checks (hours, outside CI) |
| `make handoff HANDOFF_RUNS=...` | the hand-off package in `build/handoff/` with its manifest and check (Hand-off note) |

`build/` is the build folder; a link to a folder under /var/cache keeps it out of the checkout.

## Documents

The design is described in doc/ (reStructuredText): the Interface specification (ports, words,
registers, scheduling rules), the Design plan (structure, sizes, floorplan, clocking, budgets), the
Design review, the unit notes of the top level, tag engine and port scheduler, the Partition flow,
the Floorplan note, the Clock note, Verification, Project checks, the Partition budgets and the
Hand-off note. runs/ holds the runs table and a record of each run that decided something.
