#!/usr/bin/env python3
import argparse
import contextlib
import io
import json
import os
import pathlib
import re
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/checks"))
from common import SPEF_MISS, Checks, annotation, guard, level_database, run  # noqa: E402

TOP = "packet_scheduler"
PARTITIONS = {"u_tag_engine": "tag_engine", **{f"u_port_scheduler_{p}": "port_scheduler" for p in range(4)}}
MODES = {"func": "constraints/packet_scheduler.func.sdc", "shift": "constraints/packet_scheduler.shift.sdc"}
CORNERS = ("SS", "FF")
FLAVORS = ("LVT", "RVT", "SLVT")

# Pin groups of each partition at its boundary, by cell. Hold is judged at FF, setup at SS.
BUSES = {
    "tag_engine": {"vtime_*": ["vtime_*"], "insert_*": ["insert_*"], "event_*": ["event_*"],
                   "config_*": ["config_*"], "scan_*": ["scan_*"], "rst_n": ["rst_n"]},
    "port_scheduler": {"insert_*": ["insert_*"], "vtime_*": ["vtime_*"], "decision_*": ["decision_*"],
                       "credit_*": ["credit_*"], "status_*": ["status_*"], "scan_*": ["scan_*"],
                       "rst_n": ["rst_n"]},
}
BUS_CORNERS = {"hold": "FF", "setup": "SS"}
SPEF_WARNING = re.compile(r"^Warning \d+: \S+\.spef line \d+")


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
              "sdc": MODES, "partitions": list(PARTITIONS), "tree_built": 1, "buses": BUSES}
    missing = []
    for level in ("tag_engine", "port_scheduler", TOP):
        netlist = ROOT / "build/signoff" / level / "layout/final.v"
        inputs["netlists"].append(str(netlist))
        missing += [] if netlist.exists() else [netlist]
    for level in (TOP, "tag_engine", "port_scheduler"):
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
              "sdc": MODES, "partitions": list(PARTITIONS), "tree_built": 1, "databases": {}, "buses": BUSES}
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


def tcl_buses(buses):
    cells = []
    for cell, groups in buses.items():
        listed = " ".join(f"{group} {{{' '.join(patterns)}}}" for group, patterns in groups.items())
        cells.append(f"{cell} {{{listed}}}")
    return " ".join(cells)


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
            f"set buses {{{tcl_buses(inputs.get('buses', {}))}}}\n"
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


def spef_warnings(folder):
    # Reader warnings by level other than the names that common.annotation already counts.
    counts = {}
    reading = "top"
    for line in (folder / "sta.log").read_text().splitlines():
        if line.startswith("PARASITICS "):
            reading = line.split()[1]
        elif SPEF_WARNING.match(line) and not SPEF_MISS.match(line):
            counts[reading] = counts.get(reading, 0) + 1
    return counts


def bare_kinds(folder, inputs):
    # Loaded drivers without parasitics by level: bare (no network) and partial (loads left out).
    kinds = {}
    path = folder / "unannotated_loaded.txt"
    for line in path.read_text().splitlines() if path.exists() else []:
        name, _, kind = line.split()
        level = next((instance for instance in inputs["partitions"] if name.startswith(f"{instance}/")), inputs["top"])
        counts = kinds.setdefault(level, {"bare": 0, "partial": 0})
        counts[kind] += 1
    return kinds


def read_taps(folder, name):
    # Middle of early and late for each pin, by instance.
    taps = {}
    path = folder / name
    for line in path.read_text().splitlines() if path.exists() else []:
        fields = line.split()
        if len(fields) == 4:
            taps.setdefault(fields[0], []).append((fields[1], (float(fields[2]) + float(fields[3])) / 2))
    return taps


def read_buses(folder):
    # (instance, group) -> pins and the worst path of each side as (slack, from, to), or None.
    buses = {}
    unknown = []
    for line in (folder / "buses.txt").read_text().splitlines():
        fields = line.split()
        if fields[1:3] == ["-", "cell"]:
            unknown.append(f"{fields[0]} ({fields[3]})")
        elif fields[2] == "pins":
            buses[(fields[0], fields[1])] = {"pins": int(fields[3]), "hold": None, "setup": None}
        elif fields[3] == "none":
            buses[(fields[0], fields[1])][fields[2]] = "none"
        else:
            buses[(fields[0], fields[1])][fields[2]] = (float(fields[3]), fields[4], fields[5])
    return buses, unknown


def bus_paths(report):
    # Full path reports by (instance, group), each after its BUS line.
    paths = {}
    lines = None
    for line in report.read_text().splitlines() if report.exists() else []:
        if line.startswith("BUS "):
            _, instance, group = line.split()
            lines = paths.setdefault((instance, group), [])
        elif lines is not None and (line.strip() or lines and lines[-1].strip()):
            lines.append(line)
    return {key: lines[:-1] if lines and not lines[-1].strip() else lines for key, lines in paths.items()}


def run_sessions(inputs, modes, out, threads):
    (out / "inputs.json").write_text(json.dumps(inputs, indent=1))
    jobs = [(mode, corner) for mode in modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=threads) as pool:
        done = list(pool.map(lambda job: session(inputs, job[0], job[1], out), jobs))
    for mode, corner, ok, tail in done:
        print(f"{'ran' if ok else 'FAILED'} {mode} {corner}" + ("" if ok else ": " + " / ".join(tail)))
    return all(ok for _, _, ok, _ in done)


def judge_clocked(checks, inputs, folder, label, open_gates):
    # A flop or register file that no clock reaches has no setup or hold check, so its paths drop
    # out of the slacks, and its pin drops out of the skew.
    label = f"{label} clock at every flop and register-file clock pin"
    files = {"flops": "clock_arrivals.txt", "register-file clock pins": "register_file_arrivals.txt"}
    missing = [name for name in files.values() if not (folder / name).exists()]
    if missing:
        checks.fail(label, f"no {' or '.join(missing)} in {folder.relative_to(ROOT)}")
        return
    counts = []
    levels = {}
    for kind, name in files.items():
        lines = (folder / name).read_text().splitlines()
        unclocked = [line.split()[0] for line in lines if len(line.split()) != 3]
        for pin in unclocked:
            level = next((instance for instance in inputs["partitions"] if pin.startswith(f"{instance}/")),
                         inputs["top"])
            levels[level] = levels.get(level, 0) + 1
        counts.append((kind, len(unclocked), len(lines)))
    detail = ", ".join(f"{bad} of {total} {kind}" for kind, bad, total in counts) + " without a clock arrival"
    if levels:
        detail += " (" + ", ".join(f"{level} {count}" for level, count in levels.items()) + ")"
    detail += f", {open_gates} clock gates held open by SE at 0"
    checks.check(counts[0][2] > 0 and not levels, label, detail)


def judge_buses(checks, inputs, mode, out, excerpts, table):
    # Worst hold at FF and worst setup at SS through each boundary group of each partition.
    for kind, corner in BUS_CORNERS.items():
        folder = out / f"{mode}_{corner}"
        if not (folder / "buses.txt").exists():
            checks.fail(f"{mode} {corner} boundary buses", f"no buses.txt in {folder.relative_to(ROOT)}")
            continue
        buses, unknown = read_buses(folder)
        if unknown:
            checks.fail(f"{mode} {corner} boundary buses", "no pin groups for " + ", ".join(unknown))
        paths = bus_paths(folder / f"buses_{kind}.rpt")
        for (instance, group), found in buses.items():
            label = f"{mode} {corner} {kind} on {instance} {group}"
            row = table.setdefault((mode, instance, group), {"pins": found["pins"]})
            if not found["pins"]:
                checks.fail(label, "no pin of the group in the netlist")
                continue
            worst = found[kind]
            if worst is None:
                checks.fail(label, "not reported")
                continue
            if worst == "none":
                row[kind] = "none"
                print(f"{label}: no constrained path")
                continue
            slack, start, end = worst
            row[kind] = f"{slack:.1f}"
            detail = f"{slack:.1f} ps, {start} to {end}"
            if inputs["stage"] == "placed estimate":
                print(f"ESTIMATE {label}: {detail}")
            else:
                checks.check(slack >= 0.0, label, detail)
            excerpts.append(f"== {mode} {corner} {kind} through {instance} {group} ({inputs['stage']})")
            excerpts += paths.get((instance, group), ["(path report missing)"])


def bus_table(table):
    lines = ["", "Boundary buses: worst hold slack at FF and worst setup slack at SS (ps)", "",
             f"{'mode':<6} {'instance':<20} {'bus':<12} {'pins':>5} {'hold FF':>9} {'setup SS':>9}"]
    for (mode, instance, group), row in table.items():
        lines.append(f"{mode:<6} {instance:<20} {group:<12} {row['pins']:>5} {row.get('hold', '-'):>9} "
                     f"{row.get('setup', '-'):>9}")
    return lines


def judge(args, out):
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
    table = {}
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
            kinds = bare_kinds(folder, inputs)
            warnings = spef_warnings(folder)
            for level, nets, bare, misses in levels or []:
                split = kinds.get(level, {"bare": 0, "partial": 0})
                other = warnings.get("top" if level == inputs["top"] else level, 0)
                checks.check(not bare and not misses and not other, f"{mode} {corner} parasitics on {level}",
                             f"{bare} loaded nets of {nets} without parasitics ({split['bare']} bare, "
                             f"{split['partial']} with loads outside their parasitics), "
                             f"{misses} SPEF names not in the netlist, {other} other SPEF warnings")
            for kind in ("setup", "hold"):
                value = values.get(f"{kind}_slack_ps", "none")
                label = f"{mode} {corner} worst {kind} slack"
                if value == "none":
                    checks.fail(label, "not reported")
                elif estimate:
                    print(f"ESTIMATE {label}: {float(value):.1f} ps")
                else:
                    checks.check(float(value) >= 0.0, label, f"{float(value):.1f} ps")
            judge_clocked(checks, inputs, folder, f"{mode} {corner}", values.get("open_gates", "no count of"))
            for kind in ("setup", "hold"):
                lines = excerpt(folder / f"{kind}.rpt")
                excerpts.append(f"== {mode} {corner} {kind} ({inputs['stage']})")
                excerpts += lines
            if mode == "func":
                drivers = read_taps(folder, "tap_drivers.txt")
                for instance, loads in sorted(read_taps(folder, "taps.txt").items()):
                    inside = ", ".join(f"{pin} {value:.1f}" for pin, value in loads)
                    driver = ", ".join(f"{pin} {value:.1f}" for pin, value in drivers.get(instance, [])) or "none"
                    print(f"{corner} tap of {instance}: top driver {driver} ps, loads inside {inside} ps")
        if inputs.get("buses"):
            judge_buses(checks, inputs, mode, out, excerpts, table)
    (out / "excerpts.txt").write_text("\n".join(excerpts) + "\n")
    if table:
        print("\n".join(bus_table(table)))
    print(f"excerpts in {(out / 'excerpts.txt').relative_to(ROOT)}")
    return checks.finish()


class Summary(io.StringIO):
    # Everything printed goes to the terminal and to summary.txt.
    def write(self, text):
        sys.__stdout__.write(text)
        return super().write(text)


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

    summary = Summary()
    with contextlib.redirect_stdout(summary):
        code = guard(lambda: judge(args, out))
    (out / "summary.txt").write_text(summary.getvalue())
    return code


if __name__ == "__main__":
    sys.exit(guard(main))
