# Scapolite-SCH packet scheduler subsystem

Scapolite-SCH is the four-port bitmap-tree packet scheduler of a router traffic manager, built in
the ASAP7 kit at 892.9 MHz. A tag engine partition (placed once, four lanes) turns each flow event
from the queue manager into a finish tag and a calendar bucket. Four port scheduler partitions each
keep a 2,048-bucket calendar as a bitmap tree in flops with bucket lists in register-file macros,
and send one decision per transmit credit. The top level holds the edge logic, the bus stations
between the partitions and the configuration decode. There are 28 register-file macros.

![Top level after routing](runs/packet_scheduler_routed.png)

The picture is the routed top (run top16), with the partitions as abstracts; the top's cells are
blue, and red marks the densest spots. `runs/packet_scheduler_clock.png` shows its clock tree: the
lead along the south edge, the H in the channels and the arm to the tag engine.

**This design is not signed off.** Both partitions pass sign-off on their own (runs ps9 and
te11). The top has its first full pass (run top16): routed to GDS, every sign-off check run, and
open on clock and data slew, three routing markers at the tag engine's clock pin, static drop and
its record. Flat timing across both levels misses hold at FF by 1.7 ps. See "Status" below.

## Targets against measured results

Figures come from the runs named beside them (runs/README.rst). The register files have a
typical timing view only, so paths through them are estimates at SS and FF.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, setup with 5% OCV | 1,119.9 ps, slack >= 0 | port scheduler +24.8 ps (ps9), tag engine +30.0 ps (te11), top +7.7 ps (top16), flat across both levels +7.7 ps | `signoff` slack, flat timing |
| hold at SS and FF | slack >= 0 | port scheduler +10.5 ps, tag engine +11.6 ps, top passes; flat across both levels **-1.7 ps** at FF on two input ports | `signoff` slack, flat timing |
| uncertainty, port budgets (450 ps, 600 ps on credits) | as specified | in the SDC of every mode; the sdc check passes at every level | `signoff` sdc |
| transmit credit to decision | at most 12 cycles | 7 cycles | bench `workload`, `make check-latency` |
| decisions per port | 1,000 per 1,000 cycles | 1,000 | bench `workload` (goal `bench_decisions_per_kcycle`) |
| insertion delay, clock pin to any flop | at most 595 ps | 444 ps at SS, 300 ps at FF (flat, top16) | `make check-clock` |
| skew across the subsystem | at most 100 ps | 69.9 ps at SS, 67.4 ps at FF (flat, top16) | `make check-clock` |
| arrival spread at the five taps, SS and FF | at most 25 ps | 12.9 ps at SS, 14.4 ps at FF (tap-arrival report); 3.8 and 2.8 ps at the partitions' clock pins in flat timing | `runs/packet_scheduler_tap_arrivals.rpt`, `make check-clock` |
| hold buffers | under 8% of cell area per level | port scheduler 1.16%, tag engine 5.14%, top 3.21% | `make check-cell-mix` |
| SLVT cells | at most 25% per level | 0% at every level | `make check-cell-mix` |
| starting utilization | 53% per partition | port scheduler 53.06%, tag engine 52.81% | `make check-floorplan-targets` |
| plain channels | at most 12 um | widest 11.976 um | `make check-floorplan-targets` |
| static IR drop | 3% per rail (1% per partition, 2% top) | port scheduler 0.41%, tag engine 0.54%, top **2.41%** on VDD (bump pads on the M9 straps) | `signoff` ir |
| size | about 114,000 cells | 167,950 placed (port scheduler 28,348 x 4, tag engine 41,585, top 12,973) at `TAG_WIDTH` 20 | stage reports |

## Status

The RTL is frozen at commit 5d64798 (Design plan, RTL freeze). Every level has a routed
database and a GDS built by the flow as committed.

| level | reached | sign-off |
|---|---|---|
| `port_scheduler` | routed, GDS (run ps9) | **SIGNOFF PASS**, 28 checks passed, in a whole run |
| `tag_engine` | routed, GDS (run te11) | **SIGNOFF PASS**, 27 checks passed, in a whole run |
| `packet_scheduler` | routed, GDS (run top16) | every check run in a whole run: setup +7.7 ps, hold +1.0 ps, DRC, LVS, gate simulation, equivalence and mutants pass; open on the rows of `signoff/pending` |

Open items, each in `signoff/pending` with its figure:

- Top: data slew over 320 ps on 29 pins at SS (worst 398 ps) and one at TT, clock slew over 60 ps
  on 14 of the top's 2,494 clock pins at TT (worst 184 ps), three M6 rectangle-rule markers where
  the tag engine's clock arm meets its pin, static drop of 2.41% on VDD (limit 2%), and no record
  row yet.
- Flat timing: hold at FF misses by 1.7 ps on two input ports into top flops, and 392 top nets
  that end on partition pins carry no parasitics in the flat sessions, so those paths leave out
  the top's wire.
- The twelve scan chains at the top pins are 53% apart in length (limit 10%), because each level
  keeps its own two chains and the tag engine has twice a port scheduler's flops.
- Every level synthesized above its cell estimate (about 169,000 placed cells against 114,000),
  the tag engine by a factor of two. `TAG_WIDTH` is 20, the smallest accepted width, which comes
  nearest the planned size.
- One mutant survives in the port scheduler's search, and three in the tag engine's lanes; the
  Verification note gives why no rule at the ports bounds them.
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
the Floorplan note, the Clock note, Verification and Project checks. runs/ holds the runs table and a record of
each run that decided something.
