#!/usr/bin/env python3
# Run with: openroad -python -no_splash -exit scripts/checks/cell_mix.py [options]

import argparse
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from common import ROOT, Checks, guard, level_database  # noqa: E402

HOLD_AREA_SHARE = 0.08
SLVT_SHARE = 0.25
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
DECAP = re.compile(r"^DECAP")

# repair_timing -hold names each buffer it inserts hold<N> (seen in OpenROAD's own runs).
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")



def load_database(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db


def load_netlist(path, top, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, str(lef))
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, top)
    libs = [lib for lib in db.getLibs()]
    masters = {master.getName(): master for lib in libs for master in lib.getMasters()}
    # A flat netlist of cells, one instance a line: MASTER NAME (...);
    for master, name in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\(", pathlib.Path(path).read_text(), re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in masters:
            raise RuntimeError(f"{path}: no LEF master {master}")
        odb.dbInst.create(block, masters[master], name.lstrip("\\"))
    return db


def judge(checks, name, block, stage):
    scale = block.getDbUnitsPerMicron() ** 2
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and inst.getMaster().getType() not in PHYSICAL and not DECAP.match(inst.getMaster().getName())]
    if not cells:
        checks.fail(f"{name} cells", "the database holds no standard cell")
        return

    def area(inst):
        return inst.getMaster().getWidth() * inst.getMaster().getHeight() / scale

    total = sum(area(inst) for inst in cells)
    hold = [inst for inst in cells if HOLD_BUFFER.search(inst.getName())]
    hold_area = sum(area(inst) for inst in hold)
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    if stage is None:
        checks.fail(f"{name} hold buffers under {HOLD_AREA_SHARE:.0%} of cell area",
                    f"no database from after the clock tree yet; the placed one has {len(hold)} ({hold_area:.1f} um2)")
    else:
        checks.check(hold_area < HOLD_AREA_SHARE * total,
                     f"{name} hold buffers under {HOLD_AREA_SHARE:.0%} of cell area ({stage})",
                     f"{len(hold)} buffers, {hold_area:.2f} of {total:.2f} um2, {100 * hold_area / total:.2f}%")
    checks.check(len(slvt) <= SLVT_SHARE * len(cells),
                 f"{name} SLVT at most {SLVT_SHARE:.0%} of cells ({stage or 'placed'})",
                 f"{len(slvt)} of {len(cells)}, {100 * len(slvt) / len(cells):.2f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="a flat cell netlist to judge in place of the levels")
    parser.add_argument("--top", default="case")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    checks = Checks("cell mix")
    if args.netlist:
        db = load_netlist(args.netlist, args.top, args.lef)
        judge(checks, args.top, db.getChip().getBlock(), "netlist")
        return checks.finish()

    for level in ("tag_engine", "port_scheduler", "packet_scheduler"):
        path, stage = level_database(level)
        if path is None:
            checks.fail(f"{level} database", stage)
            continue
        print(f"{level}: {path.relative_to(ROOT)} ({stage})")
        db = load_database(path)
        # Hold repair runs with the clock tree, so a placed database cannot show its cost.
        judge(checks, level, db.getChip().getBlock(), None if stage == "placed" else stage)
    return checks.finish()


if __name__ == "__main__":
    sys.exit(guard(main))
