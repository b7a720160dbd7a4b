#!/usr/bin/env python3
import argparse
import pathlib

import klayout.db as db

# Each rule gets a gap 1 nm short of its limit, which must be reported, and one at the limit.
# Layer, name, tip width, short edge, tip-to-side limit and (M2, M3) the 30 nm against 18 nm
# tip limit, all in nm.
LAYERS = [
    (20, "M2", 18, 36, 25, 31),
    (30, "M3", 18, 36, 25, 31),
    (80, "M8", 40, 80, 43, None),
    (90, "M9", 40, 80, 43, None),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("short_edges")
    expected = []
    for row, (number, name, tip, short, tip_side, mixed) in enumerate(LAYERS):
        shapes = top.shapes(layout.layer(number, 0))
        y = row * 10000
        for column, gap in enumerate((tip_side - 1, tip_side)):
            x = column * 3000
            shapes.insert(db.Box(x, y, x + tip, y + 500))
            shapes.insert(db.Box(x - 500, y + 500 + gap, x + 500, y + 500 + gap + 3 * tip))
        expected.append(f"{name}.S.2")
        if mixed:
            for column, gap in enumerate((mixed - 1, mixed)):
                x = 6000 + column * 3000
                shapes.insert(db.Box(x, y, x + short - 6, y + 500))
                shapes.insert(db.Box(x + 6, y + 500 + gap, x + 6 + tip, y + 1000 + gap))
            expected.append(f"{name}.S.5")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout.write(str(out / "short_edges.gds"))
    (out / "expected.txt").write_text("".join(f"{rule}\n" for rule in expected))


if __name__ == "__main__":
    main()
