#!/usr/bin/env python3

import argparse
import math
import pathlib
import re
import sys

UTILIZATION = 0.53
SCAN_GROWTH = 0.3645 - 0.2916  # SDFHx1 over DFFHQNx1, the same for x2 and x3 (um2)
X_GRID = 0.432  # sites (0.054) and M5 tracks (0.048)
Y_GRID = 2.16  # rows (0.27) and M4 tracks (0.048)
X_MARGIN = 1.296  # between the die edge and the macros, for the west pins' escapes
Y_MARGIN = 2.16  # keeps the outer rails and their vias inside the die
MACRO_OUTLINE = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}

# Utilization counts standard cells over the core less its macros and the channels between
# them, which stay free of cells. Each partition's height is fixed by the top's outline of about
# 1.6:1 (Floorplan note, Outline), and the width is what the cells need at that height.
SHAPE = {
    "port_scheduler": {"height": 88.56 - 2 * Y_MARGIN, "channels": 2 * 9.072 * 33.6},
    "tag_engine": {"height": 172.8 - 2 * Y_MARGIN, "channels": 4 * 5.184 * 33.6},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, choices=SHAPE)
    parser.add_argument("--report", required=True, type=pathlib.Path, help="synth_stat.txt")
    arguments = parser.parse_args()

    text = arguments.report.read_text()
    cells = {}
    for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+)\s*$", text, re.M):
        if name.endswith(tuple(f"_ASAP7_75t_{flavor}" for flavor in ("R", "L", "SL"))) or name in MACRO_OUTLINE:
            cells[name] = (int(count), float(area))
    if not cells:
        sys.exit(f"{arguments.report}: no cell counts")

    flops = sum(count for name, (count, area) in cells.items() if name.startswith("DFFHQN"))
    standard = sum(area for name, (count, area) in cells.items() if name not in MACRO_OUTLINE)
    count = sum(count for name, (count, area) in cells.items() if name not in MACRO_OUTLINE)
    macros = sum(count * MACRO_OUTLINE[name][0] * MACRO_OUTLINE[name][1]
                 for name, (count, area) in cells.items() if name in MACRO_OUTLINE)
    scanned = standard + flops * SCAN_GROWTH
    shape = SHAPE[arguments.partition]
    core_area = scanned / UTILIZATION + macros + shape["channels"]

    height = shape["height"]
    width = math.ceil(core_area / height / X_GRID) * X_GRID
    utilization = scanned / (width * height - macros - shape["channels"])

    print(f"cells {count}, flops {flops}")
    print(f"standard cells {standard:.1f} um2, {scanned:.1f} with scan; macros {macros:.1f}, channels {shape['channels']:.1f}")
    print(f"core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}%")
    # For the partition's config.mk, by hand.
    print(f"export DIE_AREA = 0 0 {width + 2 * X_MARGIN:.3f} {height + 2 * Y_MARGIN:.3f}")
    print(f"export CORE_AREA = {X_MARGIN:.3f} {Y_MARGIN:.3f} {X_MARGIN + width:.3f} {Y_MARGIN + height:.3f}")


if __name__ == "__main__":
    main()
