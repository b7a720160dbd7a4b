#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/checks"))
from common import Checks, guard  # noqa: E402

TOLERANCE = 3.0
CORNERS = ("SS", "FF")
HEADING = re.compile(r"^Tap arrivals at (\w+),")
FIGURES = {
    "insertion": ("insertion to any flop", re.compile(r"^insertion to any flop or register file (\d+\.\d) ps")),
    "skew": ("skew across the subsystem", re.compile(r"^skew across the subsystem (\d+\.\d) ps")),
}


def report_figures(path):
    # {corner: {figure: value or the line that did not read as one}}
    figures = {}
    corner = None
    for line in path.read_text().splitlines():
        match = HEADING.match(line)
        if match:
            corner = match.group(1)
            if corner in figures:
                raise RuntimeError(f"{path}: a second section for {corner}")
            figures[corner] = {}
            continue
        for name, (start, pattern) in FIGURES.items():
            if corner and line.startswith(start):
                match = pattern.match(line)
                figures[corner][name] = float(match.group(1)) if match else line
    return figures


def flat_figures(folder):
    # Insertion is the latest late arrival, skew the span of the arrivals midway between early
    # and late, both over every flop and every register-file clock pin. A pin without an arrival
    # makes both unreadable.
    middles = []
    latest = None
    counts = []
    for kind, name in (("flops", "clock_arrivals.txt"), ("register-file clock pins", "register_file_arrivals.txt")):
        path = folder / name
        if not path.exists():
            return None, f"{path.relative_to(ROOT)} is missing"
        lines = path.read_text().splitlines()
        for line in lines:
            fields = line.split()
            if len(fields) != 3:
                return None, f"{path.relative_to(ROOT)}: no clock arrival on '{line}'"
            early, late = float(fields[1]), float(fields[2])
            middles.append((early + late) / 2)
            latest = late if latest is None else max(latest, late)
        counts.append(f"{len(lines)} {kind}")
    if counts[0].startswith("0 "):
        return None, "no flop"
    return {"insertion": latest, "skew": max(middles) - min(middles)}, " and ".join(counts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the tap-arrival report, both corners")
    parser.add_argument("--flat", default="build/checks/flat", help="where the flat sessions wrote their results")
    args = parser.parse_args()

    checks = Checks("tap-arrival report against flat timing")
    report = ROOT / args.report
    if not report.exists():
        checks.fail("tap-arrival report", f"{args.report} is missing")
        return checks.finish()
    found = report_figures(report)
    for corner in CORNERS:
        flat, detail = flat_figures(ROOT / args.flat / f"func_{corner}")
        if flat is None:
            checks.fail(f"{corner} flat clock arrivals", detail)
            continue
        for name in FIGURES:
            label = f"{corner} {name} within {TOLERANCE:.0f} ps of flat timing"
            value = found.get(corner, {}).get(name)
            if corner not in found:
                checks.fail(label, f"no {corner} section in the report")
            elif value is None:
                checks.fail(label, f"no {name} figure in the report's {corner} section")
            elif isinstance(value, str):
                checks.fail(label, f"unread: '{value}'")
            else:
                checks.check(abs(value - flat[name]) <= TOLERANCE, label,
                             f"report {value:.1f} ps, flat {flat[name]:.1f} ps over {detail}")
    return checks.finish()


if __name__ == "__main__":
    sys.exit(guard(main))
