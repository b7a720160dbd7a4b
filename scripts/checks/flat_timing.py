#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/checks"))
from common import Checks, annotation, guard, level_database, run  # noqa: E402

TOP = "packet_scheduler"
PARTITIONS = {"u_tag_engine": "tag_engine", **{f"u_port_scheduler_{p}": "port_scheduler" for p in range(4)}}
MODES = {"func": "constraints/packet_scheduler.func.sdc", "shift": "constraints/packet_scheduler.shift.sdc"}
CORNERS = ("SS", "FF")
FLAVORS = ("LVT", "RVT", "SLVT")


def kit_libraries(corner):
    library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    names = [f"asap7sc7p5t_AO_{{}}_{corner}_nldm_211120.lib.gz", f"asap7sc7p5t_INVBUF_{{}}_{corner}_nldm_220122.lib.gz",
             f"asap7sc7p5t_OA_{{}}_{corner}_nldm_211120.lib.gz", f"asap7sc7p5t_SIMPLE_{{}}_{corner}_nldm_211120.lib.gz",
             f"asap7sc7p5t_SEQ_{{}}_{corner}_nldm_220123.lib"]
    files = [library / name.format(flavor) for flavor in FLAVORS for name in names]
    # The register files have a typical view only, used at every corner with the SDC's derate.
    files += sorted((ROOT / "build/views").glob("fakeregfile_*.lib"))
    return files


def final_inputs():
    # What sign-off leaves after a whole run of each level.
    inputs = {"stage": "routed", "top": TOP, "netlists": [], "spefs": {corner: [] for corner in CORNERS},
              "sdc": MODES, "partitions": list(PARTITIONS), "tree_built": 1}
    missing = []
    for level, path in [("tag_engine", ""), ("port_scheduler", ""), (TOP, "")]:
        netlist = ROOT / "build/signoff" / level / "layout/final.v"
        inputs["netlists"].append(str(netlist))
        missing += [] if netlist.exists() else [netlist]
        for corner in CORNERS:
            spef = ROOT / "build/signoff" / level / f"parasitics/{corner}.spef"
            missing += [] if spef.exists() else [spef]
            paths = [""] if level == TOP else [name for name, kind in PARTITIONS.items() if kind == level]
            inputs["spefs"][corner] += [[str(spef), instance] for instance in paths]
    return inputs, missing


PLACED_SCRIPT = """
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_db {database}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file {spef}
write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}
"""


def placed_inputs(out):
    # The latest database of each level, with parasitics estimated from the placement (estimate).
    # Clocks stay ideal unless every level has its tree.
    inputs = {"stage": "placed estimate", "top": TOP, "netlists": [], "spefs": {corner: [] for corner in CORNERS},
              "sdc": MODES, "partitions": list(PARTITIONS), "tree_built": 1, "databases": {}}
    folder = out / "placed"
    folder.mkdir(parents=True, exist_ok=True)
    abstracts = sorted((ROOT / "build/abstracts").glob("*_slow.lib"))
    for level in ("tag_engine", "port_scheduler", TOP):
        database, stage = level_database(level)
        if database is None:
            raise RuntimeError(stage)
        print(f"{level}: {database.relative_to(ROOT)} ({stage})")
        inputs["databases"][level] = stage
        if stage == "placed":
            inputs["tree_built"] = 0
        netlist, spef = folder / f"{level}.v", folder / f"{level}.spef"
        libs = [str(path) for path in kit_libraries("SS")] + [str(path) for path in abstracts if level == TOP]
        script = folder / f"{level}.tcl"
        script.write_text(PLACED_SCRIPT.format(libs=" ".join(libs), database=database, spef=spef, netlist=netlist))
        code, lines = run(["openroad", "-no_splash", "-exit", str(script)], log=folder / f"{level}.log")
        if code or not spef.exists():
            raise RuntimeError(f"{level}: placed netlist and estimate not written: " + " / ".join(lines[-2:]))
        inputs["netlists"].append(str(netlist))
        paths = [""] if level == TOP else [name for name, kind in PARTITIONS.items() if kind == level]
        for corner in CORNERS:
            inputs["spefs"][corner] += [[str(spef), instance] for instance in paths]
    return inputs


def session(inputs, mode, corner, out):
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        stale.unlink()
    libs = inputs.get("libs", {}).get(corner) or [str(path) for path in kit_libraries(corner)]
    spefs = inputs["spefs"][corner] if isinstance(inputs["spefs"], dict) else inputs["spefs"]
    text = (f"set libs {{{' '.join(map(str, libs))}}}\n"
            f"set netlists {{{' '.join(str(ROOT / path) for path in inputs['netlists'])}}}\n"
            f"set top {inputs['top']}\n"
            f"set spefs {{{' '.join(f'{ROOT / path} {{{instance}}}' for path, instance in spefs)}}}\n"
            f"set sdc {ROOT / inputs['sdc'][mode]}\n"
            f"set tree_built {inputs.get('tree_built', 1)}\n"
            f"set partitions {{{' '.join(inputs['partitions'])}}}\n"
            f"set out {folder}\n"
            f"source {ROOT / 'scripts/checks/flat_timing.tcl'}\n")
    (folder / "inputs.tcl").write_text(text)
    code, lines = run(["sta", "-no_splash", "-exit", str(folder / "inputs.tcl")], log=folder / "sta.log")
    errors = [line for line in lines if re.match(r"^(Error|\[ERROR)", line)]
    return mode, corner, code == 0 and not errors and (folder / "figures.txt").exists(), (errors or lines)[-2:]


def figures(folder):
    path = folder / "figures.txt"
    if not path.exists():
        return None
    values = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        values[name] = value
    return values


def excerpt(report, count=14):
    if not report.exists():
        return []
    lines = report.read_text().splitlines()
    keep = [line for line in lines if re.match(r"^(Startpoint|Endpoint|\s+-?[\d.]+\s+slack)", line)]
    return keep[:count]


def run_sessions(inputs, modes, out, threads):
    (out / "inputs.json").write_text(json.dumps(inputs, indent=1))
    jobs = [(mode, corner) for mode in modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=threads) as pool:
        done = list(pool.map(lambda job: session(inputs, job[0], job[1], out), jobs))
    for mode, corner, ok, tail in done:
        print(f"{'ran' if ok else 'FAILED'} {mode} {corner}" + ("" if ok else ": " + " / ".join(tail)))
    return all(ok for _, _, ok, _ in done)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="store_true", help="run the sessions; judge without it")
    parser.add_argument("--case", help="a JSON file naming other inputs")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    if args.run:
        if args.case:
            inputs = json.loads((ROOT / args.case).read_text()) | {"stage": "case"}
        else:
            inputs, missing = final_inputs()
            for path in missing:
                print(f"missing {path.relative_to(ROOT)}")
            if missing:
                print("running on the placed databases instead (estimate)")
                inputs = placed_inputs(out)
        return 0 if run_sessions(inputs, list(inputs["sdc"]), out, args.threads) else 1

    checks = Checks("flat timing")
    recorded = out / "inputs.json"
    if not recorded.exists():
        checks.fail("flat sessions", f"none in {args.out}; run with --run first")
        return checks.finish()
    inputs = json.loads(recorded.read_text())
    if not args.case:
        _, missing = final_inputs()
        for path in missing:
            checks.fail("final file present", str(path.relative_to(ROOT)))
    estimate = inputs["stage"] == "placed estimate"
    if estimate:
        clocks = "propagated clocks" if inputs["tree_built"] else "ideal clocks"
        stages = ", ".join(f"{level} {stage}" for level, stage in inputs.get("databases", {}).items())
        print(f"figures below are estimates: parasitics from the placement, {clocks}, databases {stages}")
    excerpts = []
    for mode in inputs["sdc"]:
        for corner in CORNERS:
            folder = out / f"{mode}_{corner}"
            values = figures(folder)
            if values is None:
                checks.fail(f"{mode} {corner} session", f"no figures in {folder.relative_to(ROOT)}")
                continue
            levels = annotation(folder, inputs)
            if not levels:
                checks.fail(f"{mode} {corner} parasitics", "no annotation report by level")
            for level, nets, bare, misses in levels or []:
                checks.check(not bare and not misses, f"{mode} {corner} parasitics on {level}",
                             f"{bare} loaded nets of {nets} without parasitics, {misses} SPEF names not in the netlist")
            for kind in ("setup", "hold"):
                value = values.get(f"{kind}_slack_ps", "none")
                label = f"{mode} {corner} worst {kind} slack"
                if value == "none":
                    checks.fail(label, "not reported")
                elif estimate:
                    print(f"ESTIMATE {label}: {float(value):.1f} ps")
                else:
                    checks.check(float(value) >= 0.0, label, f"{float(value):.1f} ps")
            for kind in ("setup", "hold"):
                lines = excerpt(folder / f"{kind}.rpt")
                excerpts.append(f"== {mode} {corner} {kind} ({inputs['stage']})")
                excerpts += lines
    (out / "excerpts.txt").write_text("\n".join(excerpts) + "\n")
    print(f"excerpts in {(out / 'excerpts.txt').relative_to(ROOT)}")
    return checks.finish()


if __name__ == "__main__":
    sys.exit(guard(main))
