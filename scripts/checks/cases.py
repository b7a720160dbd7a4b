#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/checks"))
from common import run  # noqa: E402

LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
KIT_LEFS = [f"--lef={LEF / name}" for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                                "asap7sc7p5t_28_SL_1x_220121a.lef")]
SCRIPTS = "scripts/checks"
OUT = "build/checks/cases"
OPENROAD = ["openroad", "-python", "-no_splash", "-exit"]
KLAYOUT_PYTHON = os.environ.get("PYTHON_EXE") or "python3"
TAP_ARRIVALS = ["python3", f"{SCRIPTS}/tap_arrivals.py", "--flat", "tests/cases/handoff/flat"]
HANDOFF = [KLAYOUT_PYTHON, f"{SCRIPTS}/handoff_package.py", "--top", "case_top",
           "--netlist", "tests/cases/handoff/case.v", "--partition", "case_part", "--empty", "fakeregfile_64x64"]
HANDOFF_SDC = ["python3", f"{SCRIPTS}/handoff_sdc.py", "--package", f"{OUT}/handoff_sdc/package",
               "--level", f"sdc_case={OUT}/handoff_sdc/sdc_case.odb", "--modes", "func",
               "--constraints", "tests/cases/handoff", "--work", f"{OUT}/handoff_sdc/work"]


def flat_case(name, case, out, fails):
    # Sessions first, then the judgement on their reports.
    command = ["python3", f"{SCRIPTS}/flat_timing.py", "--case", f"tests/cases/flat_timing/{case}.json",
               "--out", f"{OUT}/{out}"]
    return (f"flat timing: {name}", [command[:2] + ["--run"] + command[2:], command], fails)


def clock_case(name, case, out, fails):
    # Sessions first, then the clock check on their arrivals.
    sessions = ["python3", f"{SCRIPTS}/flat_timing.py", "--run", "--case", f"tests/cases/flat_timing/{case}.json",
                "--out", f"{OUT}/{out}"]
    return (f"clock: {name}", [sessions, ["python3", f"{SCRIPTS}/clock_targets.py", "--out", f"{OUT}/{out}"]], fails)


def cases(threads):
    # (case, commands, FAIL lines that the last command must print)
    return [
        ("scan: a clock gate shut in shift",
         [["python3", f"{SCRIPTS}/scan_shift.py", "--netlist", "tests/cases/scan/scan_gate_off.v",
           "--top", "scan_gate_off", "--out", f"{OUT}/scan", "--threads", str(threads)]],
         [r"scan_gate_off chain 1 shifts the pattern through"]),
        ("scan: chains of four and six flops",
         [["python3", f"{SCRIPTS}/scan_shift.py", "--netlist", "tests/cases/scan/scan_uneven.v",
           "--top", "scan_uneven", "--out", f"{OUT}/scan", "--threads", str(threads)]],
         [r"scan_uneven chains balanced at the pins"]),
        flat_case("a partition clocked late", "case", "flat_timing",
                  [r"func SS worst hold slack", r"func FF worst hold slack", r"func FF hold on u_far d"]),
        flat_case("a partition's parasitics read under the wrong instance", "wrong_spef", "flat_wrong",
                  [r"func SS parasitics on u_far", r"func FF parasitics on u_far"]),
        flat_case("the net into a partition's clock pin left out of the top's SPEF", "missing_net",
                  "flat_missing", [r"func SS parasitics on case_top", r"func FF parasitics on case_top"]),
        flat_case("a flop clocked through a gate that shift holds shut", "gated", "flat_gated",
                  [r"shift SS clock at every flop", r"shift FF clock at every flop"]),
        flat_case("a register file's write clock held constant", "register_file_held", "flat_held",
                  [r"func SS clock at every flop and register-file clock pin",
                   r"func FF clock at every flop and register-file clock pin"]),
        ("clock: a partition clocked late",
         [["python3", f"{SCRIPTS}/clock_targets.py", "--out", f"{OUT}/flat_timing"]],
         [r"SS skew across the subsystem", r"SS tap arrival spread", r"FF tap arrival spread"]),
        clock_case("a register file's write clock far from every flop", "register_file", "flat_file",
                   [r"SS skew across the subsystem", r"FF skew across the subsystem"]),
        ("cell mix: hold buffers and SLVT cells",
         [OPENROAD + [f"{SCRIPTS}/cell_mix.py", "--netlist", "tests/cases/cell_mix/case.v", "--top", "case_mix",
                      *KIT_LEFS]],
         [r"case_mix hold buffers under 8%", r"case_mix SLVT at most 25%"]),
        ("floorplan: a sparse partition and wide channels",
         [OPENROAD + [f"{SCRIPTS}/floorplan_targets.py",
                      "--partition", "case_partition=tests/cases/floorplan/partition.def",
                      "--top", "tests/cases/floorplan/top.def", *KIT_LEFS, "--lef=tests/cases/floorplan/case.lef"]],
         [r"case_partition starting utilization", r"case_top channel u_east to u_west",
          r"case_top channel u_north to u_west"]),
        ("latency: a decision 14 cycles after its credit",
         [["python3", f"{SCRIPTS}/latency.py", "--log", "tests/cases/latency/slow_decision.log"]],
         [r"credit to decision at most 12 cycles"]),
        ("latency: a run cut short",
         [["python3", f"{SCRIPTS}/latency.py", "--log", "tests/cases/latency/cut_short.log"]],
         [r"the workload run passed", r"credit-to-decision figure"]),
        ("hand-off package: a partition's layout missing from the GDS",
         [[KLAYOUT_PYTHON, "tests/cases/handoff/make_case.py", "--out", f"{OUT}/handoff"],
          HANDOFF + ["--gds", f"{OUT}/handoff/partition_missing.gds", "--lef", "tests/cases/handoff/case.lef"]],
         [r"every referenced cell defined", r"case_part layout"]),
        ("hand-off package: a pin dropped from the LEF",
         [[KLAYOUT_PYTHON, "tests/cases/handoff/make_case.py", "--out", f"{OUT}/handoff"],
          HANDOFF + ["--gds", f"{OUT}/handoff/case.gds", "--lef", "tests/cases/handoff/pin_dropped.lef"]],
         [r"case_top LEF pins equal the netlist ports"]),
        ("hand-off package: tap arrivals counted from the partitions' own latencies",
         [TAP_ARRIVALS + ["--report", "tests/cases/handoff/tap_arrivals_own_latency.rpt"]],
         [r"SS insertion within 3 ps", r"SS skew within 3 ps", r"FF insertion within 3 ps"]),
        ("hand-off package: tap arrivals cut short at FF",
         [TAP_ARRIVALS + ["--report", "tests/cases/handoff/tap_arrivals_cut_short.rpt"]],
         [r"FF insertion within 3 ps", r"FF skew within 3 ps"]),
        ("hand-off package: tap arrivals with the skew over the flops alone",
         [TAP_ARRIVALS + ["--report", "tests/cases/handoff/tap_arrivals_flops_only.rpt"]],
         [r"SS skew within 3 ps"]),
        ("hand-off SDC: the sign-off helper still sourced",
         [OPENROAD + ["tests/cases/handoff/make_sdc_case.py", "--out", f"{OUT}/handoff_sdc"],
          HANDOFF_SDC + ["--threads", str(threads)]],
         [r"sdc_case\.func\.SS\.sdc sources nothing", r"sdc_case\.func\.FF\.sdc sources nothing",
          r"sdc_case func SS setup slack", r"sdc_case func SS hold slack",
          r"sdc_case func FF setup slack", r"sdc_case func FF hold slack"]),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    (ROOT / OUT).mkdir(parents=True, exist_ok=True)
    misses = 0
    for name, commands, expected in cases(args.threads):
        for command in commands[:-1]:
            run(command)
        code, lines = run(commands[-1])
        failed = [line for line in lines if line.startswith("FAIL ")]
        crashed = any("could not run" in line for line in lines)
        missing = [pattern for pattern in expected if not any(re.match(f"FAIL {pattern}", line) for line in failed)]
        good = code == 1 and not missing and not crashed
        misses += not good
        print(f"{'PASS' if good else 'FAIL'} {name}: exit {code}, {len(failed)} misses reported")
        for line in failed:
            print(f"      {line}")
        for pattern in missing:
            print(f"      expected and not seen: FAIL {pattern}")
    print(f"bad-input cases: {len(cases(args.threads)) - misses} failed as they should, {misses} did not")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
