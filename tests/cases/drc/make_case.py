#!/usr/bin/env python3
import argparse
import pathlib

import klayout.db as db

# One pair of shapes for each spacing class that the own rules measure, 1 nm under its limit
# (reported) and at it (not reported). Sizes in nm, partners facing each other across x.
LIMITS = {"S.1": 18, "S.2": 25, "S.3": 27, "S.3-4": 27, "S.4": 31, "S.5": 31}
CLASSES = [
    (16, "LIG", ("S.1", "S.2", "S.3")),
    (17, "LISD", ("S.1", "S.2", "S.3-4")),
    (19, "M1", ("S.1", "S.3")),
    (20, "M2", ("S.1", "S.2", "S.3", "S.4", "S.5")),
    (30, "M3", ("S.1", "S.2", "S.3", "S.4", "S.5")),
]
WIRE = 300
SCALE = 4  # the design's GDS unit is 0.25 nm


def box(shapes, x1, y1, x2, y2):
    shapes.insert(db.Box(*(round(value * SCALE) for value in (x1, y1, x2, y2))))


def side_by_side(shapes, x, y, width, gap):
    box(shapes, x, y, x + width, y + 200)
    box(shapes, x + width + gap, y, x + 2 * width + gap, y + 200)


def end_to_end(shapes, x, y, first, second, gap):
    box(shapes, x, y - first / 2, x + WIRE, y + first / 2)
    box(shapes, x + WIRE + gap, y - second / 2, x + 2 * WIRE + gap, y + second / 2)


def tip_to_side(shapes, x, y, tip, gap):
    box(shapes, x, y - tip / 2, x + WIRE, y + tip / 2)
    box(shapes, x + WIRE + gap, y - 150, x + WIRE + gap + 40, y + 150)


# The pairs of each class, drawn at a given gap.
PAIRS = {
    "S.1": [lambda shapes, x, y, gap: side_by_side(shapes, x, y, 18, gap),
            lambda shapes, x, y, gap: side_by_side(shapes, x, y, 40, gap)],
    "S.2": [lambda shapes, x, y, gap: tip_to_side(shapes, x, y, 18, gap)],
    "S.3": [lambda shapes, x, y, gap: end_to_end(shapes, x, y, 30, 30, gap),
            lambda shapes, x, y, gap: end_to_end(shapes, x, y, 24, 36, gap)],
    "S.3-4": [lambda shapes, x, y, gap: end_to_end(shapes, x, y, 30, 30, gap),
              lambda shapes, x, y, gap: end_to_end(shapes, x, y, 18, 18, gap)],
    "S.4": [lambda shapes, x, y, gap: end_to_end(shapes, x, y, 18, 18, gap)],
    "S.5": [lambda shapes, x, y, gap: end_to_end(shapes, x, y, 30, 18, gap)],
}

# M8 and M9: the end of a 40 nm wide wire against the side of a wide box.
WIDE = [(80, "M8"), (90, "M9")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 1e-3 / SCALE
    top = layout.create_cell("short_edges")
    expected = []
    y = 0
    for number, name, classes in CLASSES:
        shapes = top.shapes(layout.layer(number, 0))
        for rule in classes:
            for draw in PAIRS[rule]:
                for column, gap in enumerate((LIMITS[rule] - 1, LIMITS[rule])):
                    draw(shapes, column * 2000, y, gap)
                expected.append(f"{name}.{rule}")
                y += 1000
    for number, name in WIDE:
        shapes = top.shapes(layout.layer(number, 0))
        for column, gap in enumerate((42, 43)):
            x = column * 2000
            box(shapes, x, y - 20, x + WIRE, y + 20)
            box(shapes, x + WIRE + gap, y - 250, x + WIRE + gap + 200, y + 250)
        expected.append(f"{name}.S.2")
        y += 1000
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout.write(str(out / "short_edges.gds"))
    (out / "expected.txt").write_text("".join(f"{rule}\n" for rule in expected))


if __name__ == "__main__":
    main()
