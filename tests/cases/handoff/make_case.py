#!/usr/bin/env python3
# Run with the Python that has KLayout's module (PYTHON_EXE).

import argparse
import pathlib

import klayout.db as kdb

# M4 in the kit's layer map
METAL = (40, 0)


def box(layout, cell, width, height):
    cell.shapes(layout.layer(*METAL)).insert(kdb.DBox(0, 0, width, height))


def place(parent, child, x, y):
    parent.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(x, y)))


def package(missing_partition):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    box(layout, inverter, 0.324, 1.08)
    flop = layout.create_cell("DFFHQNx1_ASAP7_75t_R")
    box(layout, flop, 1.08, 1.08)
    # The register file has no layout in the kit, so it stays a reference without a structure.
    macro = layout.create_cell("fakeregfile_64x64")
    macro.ghost_cell = True

    part = layout.create_cell("case_part")
    box(layout, part, 6.0, 6.0)
    place(part, flop, 1.0, 1.08)
    place(part, macro, 3.0, 0.0)

    top = layout.create_cell("case_top")
    box(layout, top, 20.0, 16.0)
    place(top, inverter, 10.0, 1.08)
    place(top, part, 2.0, 2.0)
    place(top, part, 12.0, 2.0)

    # A partition whose layout never made it into the file: its references stay, its structure
    # and the cells below it go.
    if missing_partition:
        layout.prune_subcells(part.cell_index(), -1)
        part.clear()
        part.ghost_cell = True
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    package(False).write(str(out / "case.gds"))
    package(True).write(str(out / "partition_missing.gds"))


if __name__ == "__main__":
    main()
