# Run with: openroad -python -no_splash -exit flow/packet_scheduler/picture.py ODB SVG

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


def main():
    odb_path, svg_path = sys.argv[-2:]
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
        if "_station." in name:
            colour = COLOURS["station"]
        elif re.match(r"(SDF|DFF)", master.getName()):
            colour = COLOURS["flop"]
        else:
            colour = COLOURS["logic"]
        shapes.append(box(bbox, colour))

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


main()
