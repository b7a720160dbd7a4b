#!/usr/bin/env python3
# Run with the Python that has KLayout's module (PYTHON_EXE); the LEF is read by OpenROAD.

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from common import ROOT, Checks, guard, run  # noqa: E402

KIT_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def lef_pins(lef, macro, tech):
    # Inside OpenROAD: one line per pin of the macro, with its use.
    import odb

    db = odb.dbDatabase.create()
    odb.read_lef(db, str(tech))
    odb.read_lef(db, str(lef))
    master = db.findMaster(macro)
    if master is None:
        print(f"NO MACRO {macro}")
        return 1
    units = db.getTech().getDbUnitsPerMicron()
    print(f"SIZE {master.getWidth() / units:.3f} {master.getHeight() / units:.3f}")
    for term in master.getMTerms():
        print(f"PIN {term.getName()} {term.getSigType()}")
    return 0


def netlist_modules(path):
    # Each module of a flat netlist: its port bits and its instances' masters.
    modules = {}
    text = pathlib.Path(path).read_text()
    for name, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        ports = set()
        for _, msb, lsb, port in DECLARATION.findall(body):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports |= {f"{port}[{bit}]" for bit in range(low, high + 1)}
            else:
                ports.add(port)
        masters = {}
        for master, _ in INSTANCE.findall(body):
            if master not in KEYWORDS:
                masters[master] = masters.get(master, 0) + 1
        modules[name] = {"ports": ports, "masters": masters}
    return modules


def placements(layout, top):
    # How often each cell is placed in the whole hierarchy under the top cell.
    counts = {top.cell_index(): 1}
    order = list(top.called_cells())
    order.sort(key=lambda index: -layout.cell(index).hierarchy_levels())
    for parent_index in [top.cell_index()] + order:
        parent = layout.cell(parent_index)
        for inst in parent.each_inst():
            number = inst.size() if inst.is_regular_array() else 1
            child = inst.cell_index
            counts[child] = counts.get(child, 0) + counts.get(parent_index, 0) * number
    return {layout.cell(index).name: count for index, count in counts.items()}


def check_gds(checks, gds, top_name, netlists, partitions, empty_allowed):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(gds))
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    checks.check(tops == [top_name], "GDS top cell", f"{', '.join(tops) or 'none'}")
    top = layout.cell(top_name)
    if top is None:
        return None

    # CELLS
    # A reference to a structure that the file never defines reads as a ghost cell. The register
    # files have no layout in the kit, so their cells are referenced and left undefined.
    allowed = [re.compile(pattern) for pattern in empty_allowed]
    called = [layout.cell(index) for index in top.called_cells()]
    missing, empty, listed = [], [], []
    for cell in called:
        if any(pattern.fullmatch(cell.name) for pattern in allowed):
            listed.append(cell.name)
        elif cell.is_ghost_cell():
            missing.append(cell.name)
        elif cell.is_empty():
            empty.append(cell.name)
    checks.check(not missing, "every referenced cell defined",
                 f"{len(called)} cells under {top_name}" + (f", undefined: {' '.join(sorted(missing))}" if missing else ""))
    checks.check(not empty, "no empty cell outside the register files",
                 " ".join(sorted(empty)) if empty else f"{len(listed)} register-file cells left empty as listed")

    # NETLIST MASTERS
    counts = placements(layout, top)
    masters = {}
    for module in netlists.values():
        for master in module["masters"]:
            masters[master] = module
    absent = sorted(master for master in masters if master not in counts)
    checks.check(not absent, "every master of the netlists in the GDS",
                 f"{len(masters)} masters" + (f", absent: {' '.join(absent)}" if absent else ""))

    # PARTITIONS
    # Each partition's cell holds its own cells and wires, placed as often as the top's netlist
    # places it, and every register file that its netlist holds is placed in it.
    top_masters = netlists[top_name]["masters"]
    for partition in partitions:
        cell = layout.cell(partition)
        expected = top_masters.get(partition, 0)
        if cell is None or cell.is_ghost_cell():
            checks.fail(f"{partition} layout", "no cell in the GDS")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        children = len(list(cell.each_child_cell()))
        checks.check(shapes > 0 and children > 0, f"{partition} layout",
                     f"{shapes} shapes, {children} child cells, {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um")
        checks.check(counts.get(partition, 0) == expected and expected > 0, f"{partition} placements",
                     f"{counts.get(partition, 0)} in the GDS, {expected} in the netlist")
    expected_macros = {}
    for name, module in netlists.items():
        copies = 1 if name == top_name else top_masters.get(name, 0)
        for master, number in module["masters"].items():
            if any(pattern.fullmatch(master) for pattern in allowed):
                expected_macros[master] = expected_macros.get(master, 0) + number * copies
    for master, expected in sorted(expected_macros.items()):
        checks.check(counts.get(master, 0) == expected, f"{master} cells placed",
                     f"{counts.get(master, 0)} in the GDS, {expected} in the netlists")
    return top.dbbox().width(), top.dbbox().height()


def check_lef(checks, lef, top_name, ports, tech, outline):
    code, lines = run(["openroad", "-python", "-no_splash", "-exit", str(pathlib.Path(__file__).resolve()), "--lef-pins", str(lef),
                       "--top", top_name, "--tech-lef", str(tech)])
    pins = {}
    size = None
    for line in lines:
        match = re.match(r"^PIN (\S+) (\S+)$", line)
        if match:
            pins[match.group(1)] = match.group(2)
        match = re.match(r"^SIZE (\S+) (\S+)$", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    if code or not pins:
        checks.fail("LEF read in OpenROAD", " / ".join(lines[-2:]) or f"exit {code}")
        return
    signals = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    supplies = {use for use in pins.values() if use in ("POWER", "GROUND")}
    extra, lacking = sorted(signals - ports), sorted(ports - signals)
    detail = f"{len(signals)} signal pins, {len(ports)} ports"
    if lacking:
        detail += f", not in the LEF: {' '.join(lacking[:8])}" + (" ..." if len(lacking) > 8 else "")
    if extra:
        detail += f", not in the netlist: {' '.join(extra[:8])}" + (" ..." if len(extra) > 8 else "")
    checks.check(not extra and not lacking, f"{top_name} LEF pins equal the netlist ports", detail)
    if outline is not None:
        same = size is not None and all(abs(a - b) < 0.001 for a, b in zip(size, outline))
        checks.check(same, f"{top_name} LEF size equals the GDS outline",
                     f"LEF {size[0]:.3f} x {size[1]:.3f} um, GDS {outline[0]:.3f} x {outline[1]:.3f} um" if size else "no SIZE")
    checks.check(supplies == {"POWER", "GROUND"}, f"{top_name} LEF supply pins",
                 ", ".join(sorted(name for name, use in pins.items() if use in ("POWER", "GROUND"))) or "none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="every level's netlist, top first")
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[], help="cells whose layout may be empty (regex)")
    parser.add_argument("--tech-lef", default=str(KIT_LEF))
    parser.add_argument("--lef-pins")
    args = parser.parse_args()
    if args.lef_pins:
        return lef_pins(args.lef_pins, args.top, args.tech_lef)

    checks = Checks("hand-off package")
    inputs = [args.gds, args.lef, *args.netlist]
    absent = [path for path in inputs if not path or not (ROOT / path).exists()]
    for path in absent:
        checks.fail("input present", path or "not given")
    if absent:
        return checks.finish()
    netlists = {}
    for path in args.netlist:
        netlists.update(netlist_modules(ROOT / path))
    if args.top not in netlists:
        checks.fail("top netlist", f"no module {args.top} in {' '.join(args.netlist)}")
        return checks.finish()
    outline = check_gds(checks, ROOT / args.gds, args.top, netlists, args.partition, args.empty)
    check_lef(checks, ROOT / args.lef, args.top, netlists[args.top]["ports"], args.tech_lef, outline)
    return checks.finish()


if __name__ == "__main__":
    sys.exit(guard(main))
