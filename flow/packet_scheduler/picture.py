# Run with: openroad -python -no_splash -exit flow/packet_scheduler/picture.py ODB SVG [clock]

import re
import sys

import odb

SCALE = 3.0  # pixels per micron
COLOURS = {
    "station": "#d62728",
    "flop": "#1f3a93",
    "logic": "#7fa7d9",
    "clock": "#ff9900",
}

# The H-tree's own buffers, by name. With the clock argument the picture shows them and their
# nets over faded cells: routed wires where the database has them, else lines from each buffer to
# its loads.
HTREE = re.compile(r"clock_(lead|root|bar|arm|branch|delay)")


def main():
    clock = sys.argv[-1] == "clock"
    odb_path, svg_path = sys.argv[-3:-1] if clock else sys.argv[-2:]
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / micron * SCALE
    height = die.dy() / micron * SCALE

    def box(rect, colour, stroke="none", extra=""):
        x = rect.xMin() / micron * SCALE
        y = height - rect.yMax() / micron * SCALE
        w = max(rect.dx() / micron * SCALE, 0.6)
        h = max(rect.dy() / micron * SCALE, 0.6)
        return (f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" '
                f'fill="{colour}" stroke="{stroke}" {extra}/>')

    shapes = [f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>']
    labels = []

    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        outline = inst.getBBox()
        bbox = odb.Rect(outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
        if master.isBlock():
            shapes.append(box(bbox, "#e4e4e4", "#444444", 'stroke-width="2"'))
            cx = (bbox.xMin() + bbox.xMax()) / 2 / micron * SCALE
            cy = height - (bbox.yMin() + bbox.yMax()) / 2 / micron * SCALE
            labels.append(f'<text x="{cx:.0f}" y="{cy:.0f}" font-size="14" text-anchor="middle" '
                          f'font-family="DejaVu Sans" fill="#333333">{name} '
                          f'{inst.getOrient()}</text>')
            continue
        if master.getName().startswith("TAPCELL"):
            continue
        if clock:
            colour = "#d8d8d8"
        elif "_station." in name:
            colour = COLOURS["station"]
        elif re.match(r"(SDF|DFF)", master.getName()):
            colour = COLOURS["flop"]
        else:
            colour = COLOURS["logic"]
        shapes.append(box(bbox, colour))

    if clock:
        shapes.extend(htree(block, micron, height, box))

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                rect = odb.Rect(pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax())
                colour = COLOURS["clock"] if bterm.getName() == "core_clk" else "black"
                rect.bloat(int(0.4 * micron), rect)
                shapes.append(box(rect, colour))

    with open(svg_path, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" '
                  f'height="{height:.0f}">\n')
        svg.write("\n".join(shapes + labels))
        svg.write("\n</svg>\n")


def htree(block, micron, height, box):
    shapes = []

    def point(x, y):
        return x / micron * SCALE, height - y / micron * SCALE

    def centre(rect):
        return (rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2

    for inst in block.getInsts():
        if not HTREE.match(inst.getName()):
            continue
        net = inst.findITerm("Y").getNet()
        wire = net.getWire()
        if wire:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    rect = shape.shape.getBox()
                    if shape.shape.isVia():
                        continue
                    layer = shape.shape.getTechLayer().getName()
                    shapes.append(box(rect, "#e07000" if layer == "M7" else COLOURS["clock"]))
        else:
            x1, y1 = point(*centre(inst.getBBox()))
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                x2, y2 = point(*centre(iterm.getBBox()))
                for xa, ya, xb, yb in ((x1, y1, x2, y1), (x2, y1, x2, y2)):
                    shapes.append(f'<line x1="{xa:.1f}" y1="{ya:.1f}" x2="{xb:.1f}" y2="{yb:.1f}" '
                                  f'stroke="{COLOURS["clock"]}" stroke-width="3"/>')
        outline = inst.getBBox()
        rect = odb.Rect(outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
        rect.bloat(int(1.0 * micron), rect)
        shapes.append(box(rect, "#000000"))
    return shapes


main()
