#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from common import ROOT, Checks, guard, run  # noqa: E402
from flat_timing import kit_libraries  # noqa: E402

CORNERS = {"SS": "slow", "FF": "fast"}
TOLERANCE_PS = 0.1
HELPER = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff")
TOOLS = {"package": ["sta", "-no_splash", "-exit"], "constraints": ["openroad", "-no_splash", "-threads", "1", "-exit"]}


def session(job):
    # The package's SDC in OpenSTA on the package's netlist, or the level's own SDC in OpenROAD
    # on its final database, as sign-off reads it. Both read the package's SPEF.
    folder = job["folder"]
    folder.mkdir(parents=True, exist_ok=True)
    out = folder / "figures.txt"
    out.unlink(missing_ok=True)
    text = (f"set libs {{{' '.join(job['libs'])}}}\n"
            f"set design {job['design']}\n"
            f"set top {job['level']}\n"
            f"set spef {job['spef']}\n"
            f"set sdc {job['sdc']}\n"
            f"set standalone {int(job['kind'] == 'package')}\n"
            f"set out {out}\n"
            f"source {ROOT / 'scripts/checks/handoff_sdc.tcl'}\n")
    (folder / "inputs.tcl").write_text(text)
    code, lines = run(TOOLS[job["kind"]] + [str(folder / "inputs.tcl")], log=folder / "session.log")

    # Every warning while the SDC is read counts, since a constraint that matches nothing is
    # one that the package does not hand over.
    problems = [line for line in lines if re.match(r"^(Error|\[ERROR)", line)]
    reading = False
    for line in lines:
        if line == "SDC READ":
            reading = True
        elif line == "SDC DONE":
            reading = False
        elif reading and re.match(r"^(Warning|\[WARNING)", line):
            problems.append(line)
    if code and not problems:
        problems.append(f"exit {code}: " + " / ".join(lines[-2:]))
    figures = {}
    if out.exists():
        for line in out.read_text().splitlines():
            name, value = line.split()
            figures[name] = float(value)
    if job["kind"] == "package" and figures.get("helper"):
        problems.append("the sign-off helper was loaded")
    return job, figures, problems


def compare(checks, level, mode, corner, results):
    package_figures, package_problems = results["package"]
    own_figures, own_problems = results["constraints"]
    for name in ("setup", "hold"):
        key = f"{name}_slack_ps"
        mine, theirs = package_figures.get(key), own_figures.get(key)
        detail = (f"hand-off SDC {'none' if mine is None else f'{mine:+.4f} ps'}, "
                  f"constraints/ {'none' if theirs is None else f'{theirs:+.4f} ps'}")
        if package_problems:
            detail += f"; hand-off session: {package_problems[0]}"
        if own_problems:
            detail += f"; constraints/ session: {own_problems[0]}"
        same = mine is not None and theirs is not None and abs(mine - theirs) <= TOLERANCE_PS
        checks.check(same and not package_problems and not own_problems,
                     f"{level} {mode} {corner} {name} slack", detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True, help="folder with NAME.v, NAME.CORNER.spef and NAME.MODE.CORNER.sdc")
    parser.add_argument("--level", action="append", default=[], help="NAME=FINAL_DATABASE")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--top", help="the level that places the partitions")
    parser.add_argument("--abstracts", default="build/abstracts", help="the partitions' Liberty views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    package = ROOT / args.package
    checks = Checks("hand-off SDC")
    levels = dict(item.split("=", 1) for item in args.level)
    if not levels:
        checks.fail("levels", "none named")
        return checks.finish()

    # INPUTS
    jobs = []
    for level, database in levels.items():
        needed = [package / f"{level}.v", ROOT / database]
        needed += [package / f"{level}.{corner}.spef" for corner in CORNERS]
        needed += [ROOT / args.constraints / f"{level}.{mode}.sdc" for mode in args.modes]
        needed += [package / f"{level}.{mode}.{corner}.sdc" for mode in args.modes for corner in CORNERS]
        absent = [path for path in needed if not path.exists()]
        for path in absent:
            checks.fail("input present", str(path))
        if absent:
            continue

        # A hand-off SDC must not need the sign-off command, so nothing of its helper may be named.
        for mode in args.modes:
            for corner in CORNERS:
                sdc = package / f"{level}.{mode}.{corner}.sdc"
                left = [line.strip() for line in sdc.read_text().splitlines()
                        if HELPER.search(line) and not line.lstrip().startswith("#")]
                checks.check(not left, f"{sdc.name} sources nothing", left[0] if left else "no source, no helper call")

        for mode in args.modes:
            for corner, view in CORNERS.items():
                libs = [str(path) for path in kit_libraries(corner)]
                if level == args.top:
                    libs += sorted(str(path) for path in (ROOT / args.abstracts).glob(f"*_{view}.lib"))
                common = {"level": level, "mode": mode, "corner": corner, "libs": libs,
                          "spef": package / f"{level}.{corner}.spef"}
                jobs.append({**common, "kind": "package", "design": package / f"{level}.v",
                             "sdc": package / f"{level}.{mode}.{corner}.sdc",
                             "folder": ROOT / args.work / f"{level}_{mode}_{corner}_package"})
                jobs.append({**common, "kind": "constraints", "design": ROOT / database,
                             "sdc": ROOT / args.constraints / f"{level}.{mode}.sdc",
                             "folder": ROOT / args.work / f"{level}_{mode}_{corner}_constraints"})

    # SESSIONS
    results = {}
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        for job, figures, problems in pool.map(session, jobs):
            results.setdefault((job["level"], job["mode"], job["corner"]), {})[job["kind"]] = (figures, problems)
    for (level, mode, corner), pair in results.items():
        compare(checks, level, mode, corner, pair)
    return checks.finish()


if __name__ == "__main__":
    sys.exit(guard(main))
