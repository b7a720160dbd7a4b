#!/usr/bin/env python3
# Run with: openroad -python -no_splash -exit scripts/check_floorplan.py --partition NAME ...

import argparse
import pathlib
import re
import sys

import odb

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
ORIENTATIONS = {"R0", "MY"}
CHANNEL_MIN = 4.0  # anything closer in front of a macro's pins blocks them
CHANNEL_MAX = 12.0
ABUTTED = 0.5  # closer than this, two macros abut back to back and leave no channel
CHAIN_COUNT = {"port_scheduler": 2, "tag_engine": 4}
CHAIN_BALANCE = 0.10
SLVT_SHARE = 0.25
ROUTING_LAYERS = ("M2", "M6")

# Edge of each port group; the clock has its own rule below.
PIN_SIDES = {
    "port_scheduler": [
        (r"(insert|vtime)_.*", "west"),
        (r"(decision|credit|status)_.*", "north"),
        (r"(rst_n|scan_.*)", "south"),
    ],
    "tag_engine": [
        (r"(event|config)_.*", "west"),
        (r"(insert|vtime)_.*", "east"),
        (r"(rst_n|scan_.*)", "south"),
    ],
}

# Width of each per-lane field, for the tag engine's bands.
LANE_FIELDS = {
    "event_valid": 1, "event_flow": 8, "event_length": 14, "event_ready": 1, "event_idle": 1,
    "config_valid": 1, "config_flow": 8, "config_weight": 16, "config_shift": 5,
    "config_horizon": 11, "config_apply": 1,
}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, label, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {label}" + (f": {detail}" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL {label}" + (f": {detail}" if detail else ""))
        return ok


def read_vars(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r'export (\w+)="(.*)"$', line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return block.dbuToMicrons(value)


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlap(a1, a2, b1, b2):
    return min(a2, b2) - max(a1, b1)


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_side(block, inst):
    """The side of the macro's outline along which its signal pins lie."""
    x1, y1, x2, y2 = box(block, inst.getBBox())
    pins = [iterm.getBBox() for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")]
    px1 = min(microns(block, rect.xMin()) for rect in pins)
    px2 = max(microns(block, rect.xMax()) for rect in pins)
    py1 = min(microns(block, rect.yMin()) for rect in pins)
    py2 = max(microns(block, rect.yMax()) for rect in pins)
    if px2 - px1 < 0.5:
        return "west" if abs(px1 - x1) < 0.1 else "east" if abs(px2 - x2) < 0.1 else None
    if py2 - py1 < 0.5:
        return "south" if abs(py1 - y1) < 0.1 else "north" if abs(py2 - y2) < 0.1 else None
    return None


def clearance(block, inst, side, die):
    """Free distance in front of a macro's pin side, to the nearest macro or the die edge."""
    x1, y1, x2, y2 = box(block, inst.getBBox())
    distances = []
    for other in macros_of(block):
        if other.getName() == inst.getName():
            continue
        ox1, oy1, ox2, oy2 = box(block, other.getBBox())
        if side in ("east", "west") and overlap(y1, y2, oy1, oy2) > 0:
            gap = ox1 - x2 if side == "east" else x1 - ox2
        elif side in ("north", "south") and overlap(x1, x2, ox1, ox2) > 0:
            gap = oy1 - y2 if side == "north" else y1 - oy2
        else:
            continue
        if gap >= -1e-6:
            distances.append((gap, other.getName()))
    edge = {"east": die[2] - x2, "west": x1 - die[0], "north": die[3] - y2, "south": y1 - die[1]}[side]
    distances.append((edge, "die edge"))
    return min(distances)


def between(block, macros, a, b):
    """Whether a third macro stands in the gap between two others."""
    ax1, ay1, ax2, ay2 = box(block, a.getBBox())
    bx1, by1, bx2, by2 = box(block, b.getBBox())
    if overlap(ay1, ay2, by1, by2) > 0:
        gap = (min(ax2, bx2), max(ay1, by1), max(ax1, bx1), min(ay2, by2))
    else:
        gap = (max(ax1, bx1), min(ay2, by2), min(ax2, bx2), max(ay1, by1))
    for other in macros:
        if other.getName() in (a.getName(), b.getName()):
            continue
        ox1, oy1, ox2, oy2 = box(block, other.getBBox())
        if overlap(ox1, ox2, gap[0], gap[2]) > 0 and overlap(oy1, oy2, gap[1], gap[3]) > 0:
            return True
    return False


def check_settings(checks, values):
    layers = (values.get("MIN_ROUTING_LAYER"), values.get("MAX_ROUTING_LAYER"))
    checks.check(layers == ROUTING_LAYERS, "routing layers", f"{layers[0]} to {layers[1]}")
    dont_use = values.get("DONT_USE_CELLS", "").split()
    checks.check(any(name.startswith("DFFHQx4") for name in dont_use), "DFFHQx4 kept out of synthesis")


def check_utilization(checks, block):
    """Standard cells over the core less its macros and the channels, which stay free of cells."""
    core = box(block, block.getCoreArea())
    free = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            free -= area
        elif not master.getName().startswith("TAPCELL"):
            cells += area
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            x1, y1, x2, y2 = box(block, blockage.getBBox())
            free -= (x2 - x1) * (y2 - y1)
    utilization = 100.0 * cells / free
    checks.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at the floorplan",
                 f"{utilization:.1f}% ({cells:.0f} um2 of cells in {free:.0f} um2 beside macros and channels)")


def check_macros(checks, block):
    die = box(block, block.getDieArea())
    macros = macros_of(block)
    checks.check(bool(macros), "macros present", f"{len(macros)}")
    for inst in macros:
        name = inst.getName()
        orientation = inst.getOrient()
        checks.check(orientation in ORIENTATIONS, f"macro orientation {name}", orientation)
        checks.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro fixed {name}",
                     inst.getPlacementStatus())
        side = pin_side(block, inst)
        if not checks.check(side is not None, f"macro pin side {name}", str(side)):
            continue
        gap, neighbour = clearance(block, inst, side, die)
        checks.check(gap >= CHANNEL_MIN, f"macro pins face a channel or logic {name}",
                     f"{side}, {gap:.2f} um to {neighbour}")

    # Gaps between macros that face each other are channels, and none is wider than allowed.
    overlaps = []
    for i, a in enumerate(macros):
        ax1, ay1, ax2, ay2 = box(block, a.getBBox())
        for b in macros[i + 1:]:
            bx1, by1, bx2, by2 = box(block, b.getBBox())
            if overlap(ay1, ay2, by1, by2) > 0:
                gap = max(bx1 - ax2, ax1 - bx2)
            elif overlap(ax1, ax2, bx1, bx2) > 0:
                gap = max(by1 - ay2, ay1 - by2)
            else:
                continue
            if gap < -1e-6:
                overlaps.append(f"{a.getName()} {b.getName()}")
            if ABUTTED < gap < 2 * CHANNEL_MAX and not between(block, macros, a, b):
                checks.check(gap <= CHANNEL_MAX, f"channel width {a.getName()} {b.getName()}", f"{gap:.2f} um")
    checks.check(not overlaps, "no macros overlap", "; ".join(overlaps))


def check_keepouts(checks, block, placed_block):
    hard = [box(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    soft = [box(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    checks.check(bool(hard), "hard placement blockages over the channels", f"{len(hard)}")
    checks.check(bool(soft), "soft placement blockages at the channel mouths", f"{len(soft)}")

    # Every narrow gap between two macros lies under a hard blockage.
    macros = macros_of(block)
    for i, a in enumerate(macros):
        ax1, ay1, ax2, ay2 = box(block, a.getBBox())
        for b in macros[i + 1:]:
            bx1, by1, bx2, by2 = box(block, b.getBBox())
            if overlap(ay1, ay2, by1, by2) > 0 and ABUTTED < max(bx1 - ax2, ax1 - bx2) <= CHANNEL_MAX:
                gx1, gx2 = sorted((ax2, bx1) if bx1 >= ax2 else (bx2, ax1))
                gy1, gy2 = max(ay1, by1), min(ay2, by2)
                covered = any(h[0] <= gx1 + 1e-3 and h[2] >= gx2 - 1e-3 and h[1] <= gy1 + 1e-3 and h[3] >= gy2 - 1e-3
                              for h in hard)
                checks.check(covered, f"channel kept free {a.getName()} {b.getName()}",
                             f"{gx1:.2f} to {gx2:.2f} by {gy1:.2f} to {gy2:.2f}")

    # No standard cell sits in a hard blockage once placed.
    intruders = []
    for inst in placed_block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x1, y1, x2, y2 = box(placed_block, inst.getBBox())
        for h in hard:
            if overlap(x1, x2, h[0], h[2]) > 1e-3 and overlap(y1, y2, h[1], h[3]) > 1e-3:
                intruders.append(inst.getName())
                break
    checks.check(not intruders, "no cell in a hard blockage", f"{len(intruders)} {intruders[:3]}")


def port_edge(block, bterm, die):
    pins = list(bterm.getBPins())
    if not pins or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
        return None, None, None
    rect = pins[0].getBBox()
    x1, y1, x2, y2 = box(block, rect)
    layer = list(pins[0].getBoxes())[0].getTechLayer().getName()
    centre = ((x1 + x2) / 2, (y1 + y2) / 2)
    if abs(x1 - die[0]) < 1e-3:
        return "west", layer, centre
    if abs(x2 - die[2]) < 1e-3:
        return "east", layer, centre
    if abs(y1 - die[1]) < 1e-3:
        return "south", layer, centre
    if abs(y2 - die[3]) < 1e-3:
        return "north", layer, centre
    return "inside", layer, centre


def check_pins(checks, block, partition):
    die = box(block, block.getDieArea())
    misplaced = []
    layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or name == "core_clk":
            continue
        edge, layer, centre = port_edge(block, bterm, die)
        layers.add(layer)
        expected = next((side for pattern, side in PIN_SIDES[partition] if re.fullmatch(pattern, name)), None)
        if expected is None or edge != expected:
            misplaced.append(f"{name} on {edge}, wanted {expected}")
    checks.check(not misplaced, "pin sides", "; ".join(misplaced[:5]) if misplaced else "every port on its edge")
    checks.check(layers <= {"M4", "M5", "M6"}, "signal pin layers", " ".join(sorted(str(l) for l in layers)))

    clock = block.findBTerm("core_clk")
    edge, layer, centre = port_edge(block, clock, die)
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    if partition == "port_scheduler":
        ok = edge == "inside" and layer == "M6" and abs(centre[0] - middle[0]) < 1 and abs(centre[1] - middle[1]) < 2.7
        checks.check(ok, "clock pin at the centre on M6", f"{edge} {layer} {centre[0]:.2f} {centre[1]:.2f}")
    else:
        ok = edge == "east" and layer == "M6" and abs(centre[1] - middle[1]) < 2.7
        checks.check(ok, "clock pin on the east edge at mid-height on M6",
                     f"{edge} {layer} {centre[0]:.2f} {centre[1]:.2f}")

    if partition == "tag_engine":
        band = (die[3] - die[1]) / 4
        stray = []
        for bterm in block.getBTerms():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
            if not match or match.group(1) not in LANE_FIELDS:
                continue
            lane = int(match.group(2)) // LANE_FIELDS[match.group(1)]
            edge, layer, centre = port_edge(block, bterm, die)
            if not (lane * band <= centre[1] - die[1] <= (lane + 1) * band):
                stray.append(f"{bterm.getName()} lane {lane}")
        checks.check(not stray, "west pins beside their lane's band", "; ".join(stray[:5]))

    supplies = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                supplies.extend(shape.getTechLayer().getName() for shape in bpin.getBoxes())
    checks.check(bool(supplies) and set(supplies) == {"M6"}, "supply pins on M6",
                 " ".join(sorted(set(supplies))) or "none")


def check_routing_layers(checks, block):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(ROUTING_LAYERS[1]).getRoutingLevel()
    high = [bterm.getName() for bterm in block.getBTerms()
            for bpin in bterm.getBPins() for shape in bpin.getBoxes()
            if shape.getTechLayer().getRoutingLevel() > top]
    checks.check(not high, f"no pin above {ROUTING_LAYERS[1]}", " ".join(high[:5]))
    levels = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    if levels[1] > 0:
        checks.check(levels[1] <= top, "database routing layer limit", f"{levels}")


def reach(net):
    """Scan inputs and output ports that a net reaches, through buffers and inverters that
    placement and repair put in."""
    inputs, ports, seen, pending = [], [], set(), [net]
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports.extend(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and name.startswith("SDFH"):
                inputs.append(inst)
            elif iterm.isInputSignal() and name.startswith(("BUF", "INV", "HB")):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return inputs, ports


def trace_chain(start_net):
    chain, seen, net = [], set(), start_net
    while True:
        inputs, ports = reach(net)
        if len(inputs) != 1:
            return chain, ports if not inputs else [f"{len(inputs)} scan inputs"]
        flop = inputs[0]
        if flop.getName() in seen:
            return chain, ["a loop"]
        seen.add(flop.getName())
        chain.append(flop)
        net = flop.findITerm("QN").getNet()
        if net is None:
            return chain, []


def check_scan(checks, block, partition):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|SDFL|DHL|DLL)", inst.getMaster().getName())]
    checks.check(bool(flops) and not plain, "every flop a scan flop",
                 f"{len(flops)} SDFH, {len(plain)} others {plain[:3]}")

    scan_enable = block.findBTerm("scan_enable").getNet()
    enable_nets = {scan_enable.getId()}
    pending = [scan_enable]
    while pending:
        for iterm in pending.pop().getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                net = inst.getFirstOutput().getNet()
                if net is not None and net.getId() not in enable_nets:
                    enable_nets.add(net.getId())
                    pending.append(net)
    loose = [inst.getName() for inst in flops
             if inst.findITerm("SE").getNet() is None or inst.findITerm("SE").getNet().getId() not in enable_nets]
    checks.check(not loose, "SE on scan_enable", f"{len(loose)} not {loose[:3]}")

    lengths = []
    covered = 0
    for index in range(CHAIN_COUNT[partition]):
        start = block.findBTerm(f"scan_in[{index}]")
        if not checks.check(start is not None, f"scan_in[{index}] present"):
            continue
        chain, ends = trace_chain(start.getNet())
        lengths.append(len(chain))
        covered += len(chain)
        # The last flop may also feed functional outputs: in run ps11 chain 0 ends at a register
        # that drives decision_bucket[6] and vtime_bucket[6] as well.
        scan_ends = [end for end in ends if end.startswith("scan_out")]
        checks.check(scan_ends == [f"scan_out[{index}]"], f"chain {index} from scan_in[{index}] to scan_out[{index}]",
                     f"{len(chain)} flops, ends at {ends or 'nothing'}")
    checks.check(covered == len(flops), "chains hold every scan flop once", f"{covered} of {len(flops)}")
    if len(lengths) == CHAIN_COUNT[partition] and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        checks.check(spread <= CHAIN_BALANCE, "chains balanced", f"{lengths}, {100 * spread:.1f}% apart")


def check_thresholds(checks, block):
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    share = len(slvt) / max(1, len(cells))
    checks.check(share <= SLVT_SHARE, "SLVT share of cells", f"{100 * share:.1f}% of {len(cells)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, choices=PIN_SIDES)
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--vars", required=True, help="flow settings from 'make vars'")
    arguments = parser.parse_args()

    checks = Checks()
    for path in (arguments.floorplan, arguments.placed, arguments.vars):
        if not pathlib.Path(path).is_file():
            checks.check(False, "input present", path)
    if checks.failed:
        print(f"{checks.passed} passed, {checks.failed} failed")
        sys.exit(1)

    values = read_vars(arguments.vars)
    floorplan_db, floorplan = load(arguments.floorplan)
    placed_db, placed = load(arguments.placed)

    check_settings(checks, values)
    check_utilization(checks, floorplan)
    check_macros(checks, placed)
    check_keepouts(checks, floorplan, placed)
    check_pins(checks, placed, arguments.partition)
    check_routing_layers(checks, placed)
    check_scan(checks, placed, arguments.partition)
    check_thresholds(checks, placed)

    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
