#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow/packet_scheduler/config.mk"
GRID = ROOT / "flow/packet_scheduler/pdn.tcl"
SIGNOFF = ROOT / "signoff/packet_scheduler.toml"

BUMP_PITCH = 50.4  # per rail, both directions
PAD = 16.0  # pad width along the strap
PAD_STEP = 2.0
# pdngen lays the ground strap at the M9 offset and the supply strap half a pitch further east, as
# the floorplan database of run top20 shows (VSS at 7.08, VDD at 32.28).
FIRST_NET = "VSS"
SECOND_NET = "VDD"

BEGIN = "# BUMPS (written by scripts/bump_sources.py from the outline and the M9 straps; do not edit)"
END = "# END OF BUMPS"


def area(name):
    match = re.search(rf"^export {name} = ([\d. ]+)$", CONFIG.read_text(), re.M)
    if not match:
        sys.exit(f"{CONFIG}: no {name}")
    return [float(value) for value in match.group(1).split()]


def m9_straps():
    match = re.search(r"^add_pdn_stripe -grid top -layer M9 (.*)$", GRID.read_text(), re.M)
    if not match:
        sys.exit(f"{GRID}: no M9 stripe")
    options = dict(re.findall(r"-(\w+) ([\d.]+)", match.group(1)))
    return float(options["width"]), float(options["pitch"]), float(options["offset"])


def sources():
    die_x1, die_y1, die_x2, die_y2 = area("DIE_AREA")
    core_x1, core_y1, core_x2, core_y2 = area("CORE_AREA")
    width, pitch, offset = m9_straps()
    if abs(pitch - BUMP_PITCH) > 1e-6:
        sys.exit(f"M9 pitch {pitch} is not the bump pitch {BUMP_PITCH}")

    # Straps, as pdngen centres them from the core's west edge.
    columns = {FIRST_NET: [], SECOND_NET: []}
    x = core_x1 + offset
    while x + width / 2 <= core_x2:
        columns[FIRST_NET].append(x)
        if x + pitch / 2 + width / 2 <= core_x2:
            columns[SECOND_NET].append(x + pitch / 2)
        x += pitch

    # As many rows as the core's height holds with each pad inside it, centred on the die.
    count = int((core_y2 - core_y1 - PAD) // BUMP_PITCH) + 1
    middle = (die_y1 + die_y2) / 2
    rows = [middle + (row - (count - 1) / 2) * BUMP_PITCH for row in range(count)]
    steps = int(round(PAD / PAD_STEP))
    offsets = [-PAD / 2 + step * PAD_STEP for step in range(steps + 1)]

    lines = {}
    for net, xs in columns.items():
        points = [f'["M9", {x:.2f}, {y + dy:.2f}]' for x in xs for y in rows for dy in offsets]
        lines[net] = f"sources.{net} = [{', '.join(points)}]"
    return lines, len(rows), {net: len(xs) for net, xs in columns.items()}


def block():
    lines, rows, columns = sources()
    return "\n".join([
        BEGIN,
        f"# {rows} rows centred on the die, {columns['VDD']} VDD and {columns['VSS']} VSS straps",
        lines["VDD"],
        lines["VSS"],
        END,
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if the committed list is stale")
    parser.add_argument("--file", type=pathlib.Path, default=SIGNOFF)
    arguments = parser.parse_args()

    text = arguments.file.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"{arguments.file}: no bump block")
    fresh = pattern.sub(lambda _: block(), text)
    if arguments.check:
        if fresh != text:
            sys.exit(f"{arguments.file}: the bump list does not follow the outline and grid")
        print("bump list current")
        return
    arguments.file.write_text(fresh)


if __name__ == "__main__":
    main()
