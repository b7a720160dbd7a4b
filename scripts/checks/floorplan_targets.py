#!/usr/bin/env python3
# Run with: openroad -python -no_splash -exit scripts/checks/floorplan_targets.py [options]

import argparse
import pathlib
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/checks"))
from common import Checks, guard, results  # noqa: E402

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0  # points; outlines are snapped to sites and rows
CHANNEL_MAX = 12.0
DATABASES = []
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def load(path, lefs=()):
    # Each file gets a database of its own, which stays alive with its block.
    db = odb.dbDatabase.create()
    if str(path).endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    DATABASES.append(db)
    return db.getChip().getBlock()


def rectangle(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def union_area(boxes, clip):
    # Exact area of a union of rectangles inside clip, over the grid of their edges.
    x1, y1, x2, y2 = clip
    boxes = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def utilization(checks, name, block):
    core = rectangle(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [rectangle(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    blockages = [rectangle(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    taken = union_area(macros + blockages, core)
    scale = block.getDbUnitsPerMicron() ** 2
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / scale for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL)
    share = 100.0 * cells / (core_area - taken)
    checks.check(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{name} starting utilization {UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} point",
                 f"{share:.2f}% ({cells:.0f} um2 of cells in {core_area - taken:.0f} um2: core {core_area:.0f}, "
                 f"macros and hard blockages {taken:.0f})")


def facing(a, b, axis):
    # Overlap of two boxes across the given axis, so that they face each other along it.
    low, high = (1, 3) if axis == 0 else (0, 2)
    return min(a[high], b[high]) - max(a[low], b[low]) > 0


def channels(checks, name, block, west_strip):
    core = rectangle(block, block.getCoreArea())
    parts = {inst.getName(): rectangle(block, inst.getBBox()) for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getMaster().getType() == "BLOCK"}
    if not parts:
        checks.fail(f"{name} partitions", "no block instance in the database")
        return
    gaps = []
    for first, a in parts.items():
        # Partition to partition, each pair that faces across a gap with nothing between them.
        for second, b in parts.items():
            for axis in (0, 1):
                if first >= second or not facing(a, b, axis):
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                between = [other for key, other in parts.items() if key not in (first, second)
                           and facing(other, a, axis) and facing(other, b, axis)
                           and other[axis] >= low[axis + 2] and other[axis + 2] <= high[axis]]
                if gap >= 0 and not between:
                    gaps.append((f"{first} to {second}", gap))
        # Partition to core edge, where no partition stands between.
        for axis, side in ((0, "west"), (0, "east"), (1, "south"), (1, "north")):
            near = side in ("west", "south")
            edge = core[axis] if near else core[axis + 2]
            gap = a[axis] - edge if near else edge - a[axis + 2]
            blocked = [other for key, other in parts.items() if key != first and facing(other, a, axis)
                       and ((other[axis + 2] <= a[axis]) if near else (other[axis] >= a[axis + 2]))]
            if not blocked:
                gaps.append((f"{first} to the {side} core edge", gap))
    for label, gap in sorted(gaps, key=lambda item: -item[1]):
        if west_strip and label.endswith("west core edge"):
            print(f"INFO {name} {label}: {gap:.3f} um, the edge-logic strip, not judged as a channel")
            continue
        checks.check(gap <= CHANNEL_MAX + 1e-6, f"{name} channel {label} at most {CHANNEL_MAX:.0f} um", f"{gap:.3f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", action="append", default=[], help="NAME=FILE, a floorplan database or DEF")
    parser.add_argument("--top", help="the top's placed database or DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF")
    parser.add_argument("--no-west-strip", action="store_true", help="judge the gap to the west core edge as well")
    args = parser.parse_args()

    checks = Checks("floorplan targets")
    partitions = args.partition or [f"{name}={results(name) / '2_floorplan.odb'}"
                                    for name in ("tag_engine", "port_scheduler")]
    for entry in partitions:
        name, path = entry.split("=", 1)
        if not pathlib.Path(path).exists():
            checks.fail(f"{name} floorplan database", f"{path} is missing")
            continue
        utilization(checks, name, load(path, args.lef))
    top = args.top or str(results("packet_scheduler") / "3_place.odb")
    if not pathlib.Path(top).exists():
        checks.fail("top placed database", f"{top} is missing")
    else:
        block = load(top, args.lef)
        channels(checks, block.getName(), block, not args.no_west_strip)
    return checks.finish()


if __name__ == "__main__":
    sys.exit(guard(main))
