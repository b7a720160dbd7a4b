#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/checks"))
from common import ICG_MODEL, Checks, guard, run  # noqa: E402

LATENCY_MAX = 12  # cycles from a credit at the east edge to its decision at the west edge


def run_workload(out, threads):
    # The testbench's sustained workload on the RTL, with the files that design.json lists.
    design = json.loads((ROOT / "design.json").read_text())
    out.mkdir(parents=True, exist_ok=True)
    (out / "icg.v").write_text(ICG_MODEL.format(name="ICGx2_ASAP7_75t_R"))
    files = [out / "icg.v"] + [ROOT / path for path in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               "-CFLAGS", "-O1", f"-I{ROOT / 'rtl'}", f"-I{ROOT / 'tb'}", *map(str, files)]
    code, lines = run(command, log=out / "build.log")
    if code:
        raise RuntimeError("verilator: " + " / ".join(lines[-3:]))
    period = design["clocks"][0]["period_ns"]
    code, lines = run([str(out / "obj/bench"), "+test=workload", f"+period_ns={period}"], log=out / "workload.log")
    print(f"workload run exited with {code}")
    return out / "workload.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="a workload log to judge; without it the workload is run first")
    parser.add_argument("--out", default="build/checks/bench")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    checks = Checks("latency")
    log = pathlib.Path(args.log) if args.log else run_workload(ROOT / args.out, args.threads)
    if not log.exists():
        checks.fail("workload log", f"{log} is missing")
        return checks.finish()
    text = log.read_text()
    print(f"log: {log}")

    # A figure from a failing run is not trusted.
    checks.check("BENCH PASS" in text.splitlines(), "the workload run passed",
                 "BENCH PASS" if "BENCH PASS" in text else "no BENCH PASS line")
    latencies = re.findall(r"^FIGURE credit_to_decision_cycles (\S+)$", text, re.M)
    if len(latencies) != 1 or not latencies[0].isdigit():
        checks.fail("credit-to-decision figure", f"{len(latencies)} readable lines {latencies}")
    else:
        latency = int(latencies[0])
        trials = re.search(r"^credit to decision: (\d+) trials", text, re.M)
        detail = f"{latency} cycles" + (f" over {trials.group(1)} trials" if trials else "")
        checks.check(0 < latency <= LATENCY_MAX, f"credit to decision at most {LATENCY_MAX} cycles", detail)

    # Decisions per 1,000 cycles is a goal of the sign-off configuration, judged there.
    rate = re.search(r"^FIGURE decisions_per_kcycle (\S+)$", text, re.M)
    print(f"decisions per 1,000 cycles: {rate.group(1) if rate else 'not printed'} (judged by sign-off)")
    return checks.finish()


if __name__ == "__main__":
    sys.exit(guard(main))
