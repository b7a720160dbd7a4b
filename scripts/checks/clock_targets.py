#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/checks"))
from common import Checks, annotation, guard  # noqa: E402

INSERTION_MAX = 595.0
SKEW_MAX = 100.0
TAP_SPREAD_MAX = 25.0
CORNERS = ("SS", "FF")


def read_arrivals(path):
    # NAME EARLY LATE per line, in ps; a pin that no clock reaches has empty fields.
    arrivals = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise RuntimeError(f"{path}: no clock arrival on '{line}'")
        arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
    return arrivals


def read_taps(path):
    taps = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise RuntimeError(f"{path}: no tap arrival on '{line}'")
        taps.setdefault(fields[0], []).append((float(fields[2]), float(fields[3])))
    return taps


def middle(pair):
    return (pair[0] + pair[1]) / 2


def span(arrivals):
    # Earliest and latest pin by the middle of early and late, each as (name, ps).
    middles = {name: middle(pair) for name, pair in arrivals.items()}
    first = min(middles, key=middles.get)
    last = max(middles, key=middles.get)
    return (first, middles[first]), (last, middles[last])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/flat", help="where the flat sessions wrote their results")
    args = parser.parse_args()

    checks = Checks("clock targets")
    out = ROOT / args.out
    recorded = out / "inputs.json"
    if not recorded.exists():
        checks.fail("flat sessions", f"none in {args.out}; run the flat timing sessions first")
        return checks.finish()
    inputs = json.loads(recorded.read_text())
    if not inputs.get("tree_built", 1):
        stages = ", ".join(f"{level} {stage}" for level, stage in inputs.get("databases", {}).items())
        checks.fail("clock tree", f"not every level has its clock tree yet ({stages})")
        return checks.finish()
    if inputs["stage"] == "placed estimate":
        checks.fail("final files", "the sessions ran on estimated parasitics; the figures below are estimates")

    for corner in CORNERS:
        folder = out / f"func_{corner}"
        names = ("clock_arrivals.txt", "register_file_arrivals.txt", "taps.txt")
        missing = [name for name in names if not (folder / name).exists()]
        if missing:
            checks.fail(f"{corner} clock arrivals", f"{', '.join(missing)} missing in {folder.relative_to(ROOT)}")
            continue
        # Arrivals through a net that lost its parasitics are too early, so they are judged all the
        # same but the corner fails.
        levels = annotation(folder, inputs)
        short = [f"{level} {bare} nets bare, {misses} SPEF misses" for level, _, bare, misses in levels or []
                 if bare or misses]
        checks.check(levels is not None and not short, f"{corner} clock arrivals on extracted parasitics",
                     "; ".join(short) if levels is not None else "no annotation report by level")
        flops = read_arrivals(folder / "clock_arrivals.txt")
        files = read_arrivals(folder / "register_file_arrivals.txt")
        if not flops:
            checks.fail(f"{corner} clock arrivals", "no flop found")
            continue

        # Insertion counts the late arrival. Skew and tap spread take the middle of early and
        # late, so that the derate does not count twice. Insertion and skew run over every flop
        # and every register-file clock pin.
        sinks = flops | files
        counted = f"{len(flops)} flops and {len(files)} register-file clock pins"
        for kind, group in (("flops", flops), ("register-file clock pins", files)):
            if group:
                first, last = span(group)
                print(f"{corner} {kind} {len(group)}: {first[1]:.1f} to {last[1]:.1f} ps midway, "
                      f"spread {last[1] - first[1]:.1f} ps, latest late arrival "
                      f"{max(late for _, late in group.values()):.1f} ps")
            else:
                print(f"{corner} {kind}: none")
        latest = max(sinks.items(), key=lambda item: item[1][1])
        checks.check(latest[1][1] <= INSERTION_MAX, f"{corner} insertion delay at most {INSERTION_MAX:.0f} ps",
                     f"{latest[1][1]:.1f} ps at {latest[0]}, {counted}")
        first, last = span(sinks)
        checks.check(last[1] - first[1] <= SKEW_MAX, f"{corner} skew across the subsystem at most {SKEW_MAX:.0f} ps",
                     f"{last[1] - first[1]:.1f} ps over {counted}, {first[1]:.1f} at {first[0]}, "
                     f"{last[1]:.1f} at {last[0]}")

        taps = read_taps(folder / "taps.txt")
        missing = [name for name in inputs["partitions"] if name not in taps]
        if missing:
            checks.fail(f"{corner} partition taps", f"no clock port load in {', '.join(missing)}")
            continue
        points = {name: sum(middle(pair) for pair in pairs) / len(pairs) for name, pairs in taps.items()}
        spread = max(points.values()) - min(points.values())
        listing = ", ".join(f"{name} {value:.1f}" for name, value in sorted(points.items()))
        checks.check(spread <= TAP_SPREAD_MAX, f"{corner} tap arrival spread at most {TAP_SPREAD_MAX:.0f} ps",
                     f"{spread:.1f} ps ({listing})")
    return checks.finish()


if __name__ == "__main__":
    sys.exit(guard(main))
