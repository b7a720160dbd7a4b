# Scapolite-SCH packet scheduler subsystem

Scapolite-SCH is the four-port bitmap-tree packet scheduler of a router traffic manager, built in
the ASAP7 kit at 892.9 MHz. A tag engine partition (placed once, four lanes) turns each flow event
from the queue manager into a finish tag and a calendar bucket. Four port scheduler partitions each
keep a 2,048-bucket calendar as a bitmap tree in flops with bucket lists in register-file macros,
and send one decision per transmit credit. The top level holds the edge logic, the bus stations
between the partitions and the configuration decode. There are 28 register-file macros.

![Top level after placement](runs/packet_scheduler_placed.png)

The picture is the top after placement (run top7), with the partitions as abstracts.

**This design is not signed off.** The port scheduler passes sign-off on its own; the tag engine is
globally routed and the top is placed only. See "Status" below.

## Targets against measured results

Figures come from the runs named beside them. Timing before the clock tree uses ideal clocks and
placement parasitics, so those figures are estimates, not sign-off results.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, setup with 5% OCV | 1,119.9 ps, slack >= 0 | port scheduler routed: +0.2 ps, worst of func and shift at SS and FF (run ps6); tag engine globally routed: +21.4 ps at SS (estimate, run te8); top placed: -13.8 ps (estimate, run top7) | `signoff`, runs/ |
| hold at SS and FF | slack >= 0 | port scheduler routed: +4.5 ps (run ps6); tag engine after its tree: +7.6 ps (estimate, run te8); top not yet timed after a tree | `signoff`, runs/ |
| uncertainty, port budgets (450 ps, 600 ps on credits) | as specified | in the SDC of every mode; the sdc check passes at every level | `signoff --early` in CI |
| transmit credit to decision | at most 12 cycles | 7 cycles | bench `workload` |
| decisions per port | 1,000 per 1,000 cycles | 1,000 | bench `workload` (goal `bench_decisions_per_kcycle`) |
| insertion delay, clock pin to any flop | at most 595 ps | not measured: no level has its final tree under the top's H-tree | open |
| skew across the subsystem | at most 100 ps | not measured; the port scheduler alone 16 ps with 174 ps of latency (run ps6) | open |
| arrival spread at the five taps, SS and FF | at most 25 ps | not measured: the H-tree is not built yet | open |
| hold buffers | under 8% of cell area per level | port scheduler 1.10% (run ps6), tag engine 4.59% (run te8), top not measured | stage summaries, `make own-checks` |
| SLVT cells | at most 25% per level | 0% at every level | `make own-checks` |
| starting utilization | 53% per partition | port scheduler 53.06%, tag engine 53.63% | `make own-checks` |
| plain channels | at most 12 um | widest 11.976 um | `make own-checks` |
| static IR drop | 3% per rail (1% per partition, 2% top) | port scheduler 0.37% (run ps6); top 1.42% for its own cells only (estimate, run top7); tag engine not measured | `signoff` |
| size | about 114,000 cells | about 162,000 at first synthesis with `TAG_WIDTH` 20 (estimate by level: port scheduler 29,087, tag engine 36,738, top 9,110) | runs/ |

## Status

All figures come from commit 5d64798 and the runs named in runs/README.rst.

| level | reached | sign-off |
|---|---|---|
| `port_scheduler` | routed, GDS | **SIGNOFF PASS** (28 checks passed, 6 not applicable) in a whole run on the RTL and configuration of commit 5d64798 (run ps6). The routed database was built by the flow as committed in 8a18129; commit 3528541 later changed the clock-tree script, and the port scheduler has not been rebuilt with it |
| `tag_engine` | clock tree and global route, no overflow, +21.4 ps at SS (run te8) | function checks and the early check pass; no final database yet |
| `packet_scheduler` | placed with the partitions' abstracts | function checks (bench, coverage, mutants) and the early check pass; no H-tree, routing or GDS yet |

Open items are listed in `signoff/pending`, each with its figure or cause. The main ones:

- The tag engine and the top have not been routed, so their layout, timing, power and deck checks
  have not run, and flat timing across both levels cannot run yet.
- The H-tree has not been built yet (the Floorplan note gives its planned lead, root and five
  taps), so insertion delay, skew across the subsystem and tap spread are not measured.
- The twelve scan chains at the top pins are 54% apart in length (limit 10%), because each level
  keeps its own two chains.
- Every level synthesized well above its cell estimate (about 162,000 cells against 114,000), the
  tag engine by a factor of two. `TAG_WIDTH` is set to 20, the smallest accepted width, which
  comes nearest the planned size.
- One mutant survives in the port scheduler's search. It only delays a decision by a cycle while
  inserts are still in flight as the calendar runs empty, which no rule at the ports bounds.
- The meaning of the backlog flag (clear means the flow is empty) must be confirmed with the queue
  manager's owner (Design plan, Integration notes).

## Using it

Tools the project needs: the machine's `signoff` command (the project's sign-off), the OpenROAD
flow scripts with their ASAP7 platform in `$FLOW_HOME`, Yosys with its built-in `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.11.

The test command is `make test`: the project's quick checks (scenario files equal to what the
reference model writes, the four-state reset simulation in Icarus, and that simulation seen to fail
on a design held in reset). CI (`.ci/run`) also runs the sign-off command's function checks at every
level, the port scheduler's flow through placement with its floorplan and scan check, and the early
checks of every level.

| command | what it does |
|---|---|
| `make test` | the quick checks |
| `make NAME-STAGE`, `make NAME` | a partition (`port_scheduler`, `tag_engine`) up to a stage, or through the placement report |
| `make abstracts`, `make packet_scheduler` | the partitions' abstracts, and the top through the placement report |
| `make own-checks` | the project's checks of the targets that sign-off does not measure |
| `signoff run signoff/NAME.toml --out build/signoff_NAME` | sign-off of a level |
| `make signoff` | every level rebuilt to GDS, sign-off of each into `build/signoff/NAME`, then the own checks (hours, outside CI) |
| `make handoff` | the hand-off views in `build/handoff/`: the top's GDS, LEF and Liberty per corner, each level's netlist, SPEF and SDCs, and the tap-arrival report |

`build/` is the build folder; a link to a folder under /var/cache keeps it out of the checkout.

## Documents

The design is described in doc/ (reStructuredText): the Interface specification (ports, words,
registers, scheduling rules), the Design plan (structure, sizes, floorplan, clocking, budgets), the
Design review, the unit notes of the top level, tag engine and port scheduler, the Partition flow,
the Floorplan note, Verification and Project checks. runs/ holds the runs table and a record of
each run that decided something.
