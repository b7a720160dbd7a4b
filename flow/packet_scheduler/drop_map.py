# Run with: openroad -python -no_splash -exit flow/packet_scheduler/drop_map.py
#   --run DIR --db ODB --out PNG

import argparse
import csv
import json
import math
import pathlib
import re
import shutil
import subprocess
import tomllib
from xml.sax.saxutils import escape

import odb

NETS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NOMINAL_SUPPLY = 0.7
PANEL_WIDTH = 840  # pixels across the die
MARGIN = 20
DOT = 2  # pixels

# The sign-off solver feeds each source point over a square of 1.6 um, and the points of one pad
# stand 2 um apart along its strap.
SOURCE_SIZE = 1.6
PAD_GAP = 2.5

# Ten bands up to the top's limit, and one above it
BANDS = ["#006837", "#1a9850", "#66bd63", "#a6d96a", "#d9ef8b",
         "#fee08b", "#fdae61", "#f46d43", "#d73027", "#a50026"]
OVER_LIMIT = "#c51b7d"
DARK = {"#006837", "#a50026"}
PAD_COLOUR = "#1f3a93"
FONT = 'font-family="DejaVu Sans"'


def fail(message):
    raise SystemExit(f"drop_map: {message}")


def read_config(path):
    if not path.is_file():
        fail(f"no sign-off configuration {path}")
    config = tomllib.loads(path.read_text())
    included = config.get("include")
    if included:
        for name in [included] if isinstance(included, str) else included:
            extra = tomllib.loads(pathlib.Path(name).read_text())
            for section, values in extra.items():
                if isinstance(values, dict):
                    config.setdefault(section, {}).update(values)
    return config


def read_nodes(run, net):
    path = run / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"no solver output {path}")
    nodes = []
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(COLUMNS) or row[1] != net:
                    raise ValueError
                x, y, volts = (float(field) for field in row[3:])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
                nodes.append((row[0].replace("\\", ""), x, y, volts))
            except ValueError:
                fail(f"{path} line {number}: unparsed row {','.join(row)!r}")
    if not nodes:
        fail(f"{path}: no nodes")
    return nodes


# The solver's own log gives the voltage that the run used. The configuration's [power] volts
# must agree with it where both are given.
def read_supply(run, config):
    configured = config.get("power", {}).get("volts")
    log = run / "ir" / "VDD.log"
    match = log.is_file() and re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log.read_text())
    if match:
        supply = float(match.group(1))
        if configured is not None and abs(float(configured) - supply) > 0.001:
            fail(f"{log} gives {supply} V, the configuration's [power] volts {configured} V")
        return supply, str(log)
    if configured is not None:
        return float(configured), "[power] volts"
    return NOMINAL_SUPPLY, "nominal, given by neither the run nor the configuration"


def read_pads(config, net):
    points = config.get("power", {}).get("sources", {}).get(net)
    if not points:
        fail(f"no [power] sources.{net} in the configuration")
    pads = []
    for _, x, y in sorted(points, key=lambda point: (point[1], point[2])):
        last = pads[-1] if pads else None
        if last and last["x"] == x and y - last["top"] <= PAD_GAP:
            last["top"] = y
        else:
            pads.append({"x": x, "bottom": y, "top": y})
    return pads


def read_layout(path):
    if not path.is_file():
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    die = block.getDieArea()
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            outline = inst.getBBox()
            partitions[inst.getName()] = tuple(
                block.dbuToMicrons(value)
                for value in (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()))
    return block.getName(), block.dbuToMicrons(die.dx()), block.dbuToMicrons(die.dy()), partitions


def colour(drop, limit):
    if drop > limit:
        return OVER_LIMIT
    return BANDS[min(int(drop / limit * len(BANDS)), len(BANDS) - 1)]


# ImageMagick's own SVG renderer draws no stroke around a rectangle or circle, so an outline is a
# black rectangle one pixel larger underneath.
def framed(left, upper, width, height, fill):
    return [f'<rect x="{left - 1:.1f}" y="{upper - 1:.1f}" width="{width + 2:.1f}" '
            f'height="{height + 2:.1f}" fill="black"/>',
            f'<rect x="{left:.1f}" y="{upper:.1f}" width="{width:.1f}" height="{height:.1f}" '
            f'fill="{fill}"/>']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=pathlib.Path)
    parser.add_argument("--db", required=True, type=pathlib.Path)
    parser.add_argument("--config", default="signoff/packet_scheduler.toml", type=pathlib.Path)
    parser.add_argument("--title")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    if not shutil.which("convert"):
        fail("ImageMagick's convert is not installed")
    config = read_config(args.config)
    supply, supply_source = read_supply(args.run, config)
    limit_pct = config.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        fail(f"no [limits] ir_drop_pct in {args.config} or its include")
    limit = supply * limit_pct * 10  # mV
    top, die_width, die_height, partitions = read_layout(args.db)
    if not partitions:
        fail(f"{args.db}: no partition instances")
    scale = PANEL_WIDTH / die_width
    panel_height = die_height * scale

    def point(x, y, base):
        return MARGIN + x * scale, base + (die_height - y) * scale

    # PANELS
    shapes = []
    worst_pct = 0.0
    base = 80
    for net in NETS:
        nodes = read_nodes(args.run, net)
        drops = [(name, x, y, 1000 * ((supply - volts) if net == "VDD" else volts))
                 for name, x, y, volts in nodes]
        worst = max(drops, key=lambda node: node[3])
        worst_pct = max(worst_pct, worst[3] / supply / 10)

        shapes.append(f'<text x="{MARGIN}" y="{base - 8}" font-size="15" {FONT}>{net}: worst '
                      f'{worst[3]:.1f} mV ({worst[3] / supply / 10:.2f}%) at {escape(worst[0])} '
                      f'({worst[1]:.1f}, {worst[2]:.1f})</text>')
        shapes += framed(MARGIN, base, PANEL_WIDTH, panel_height, "white")

        # Top cells, worst per dot
        dots = {}
        pins = {}
        for name, x, y, drop in drops:
            if name in partitions:
                pins[name] = drop
                continue
            px, py = point(x, y, base)
            key = (int(px // DOT), int(py // DOT))
            dots[key] = max(dots.get(key, 0.0), drop)
        for (column, row), drop in sorted(dots.items()):
            shapes.append(f'<rect x="{column * DOT}" y="{row * DOT}" width="{DOT}" height="{DOT}" '
                          f'fill="{colour(drop, limit)}"/>')

        # Partitions at their pin node
        for name, (x1, y1, x2, y2) in sorted(partitions.items()):
            if name not in pins:
                fail(f"{args.run}/ir/{net}.voltage.csv: no node for partition {name}")
            left, upper = point(x1, y2, base)
            centre_x, centre_y = point((x1 + x2) / 2, (y1 + y2) / 2, base)
            width, height = (x2 - x1) * scale, (y2 - y1) * scale
            shapes += framed(left, upper, width, height, colour(pins[name], limit))
            ink = "white" if colour(pins[name], limit) in DARK else "black"
            shapes.append(f'<text x="{centre_x:.1f}" y="{centre_y - 16:.1f}" font-size="13" '
                          f'text-anchor="middle" fill="{ink}" {FONT}>{escape(name)}</text>')
            shapes.append(f'<text x="{centre_x:.1f}" y="{centre_y + 28:.1f}" font-size="13" '
                          f'text-anchor="middle" fill="{ink}" {FONT}>{pins[name]:.1f} mV '
                          f'({pins[name] / supply / 10:.2f}%)</text>')

        # Bump pads
        for pad in read_pads(config, net):
            left, upper = point(pad["x"] - SOURCE_SIZE / 2, pad["top"] + SOURCE_SIZE / 2, base)
            length = (pad["top"] - pad["bottom"] + SOURCE_SIZE) * scale
            shapes.append(f'<rect x="{left:.1f}" y="{upper:.1f}" width="{SOURCE_SIZE * scale:.1f}" '
                          f'height="{length:.1f}" fill="{PAD_COLOUR}"/>')

        # Worst node
        centre_x, centre_y = point(worst[1], worst[2], base)
        for width, height in ((24, 4), (4, 24)):
            shapes.append(f'<rect x="{centre_x - width / 2:.1f}" y="{centre_y - height / 2:.1f}" '
                          f'width="{width}" height="{height}" fill="black"/>')
        base += panel_height + 40

    # LEGEND
    step = limit / len(BANDS)
    for index, band in enumerate(BANDS + [OVER_LIMIT]):
        shapes.append(f'<rect x="{MARGIN + index * 40}" y="{base - 14}" width="40" height="14" '
                      f'fill="{band}"/>')
        shapes.append(f'<text x="{MARGIN + index * 40}" y="{base + 2 + 10}" font-size="11" '
                      f'{FONT}>{index * step:.1f}</text>')
    shapes.append(f'<text x="{MARGIN + 11 * 40 + 10}" y="{base - 2}" font-size="12" {FONT}>'
                  f'mV of static drop, above {limit:.1f} mV over the limit of {limit_pct}%</text>')
    shapes.append(f'<rect x="{MARGIN}" y="{base + 22}" width="4" height="14" fill="{PAD_COLOUR}"/>')
    shapes.append(f'<text x="{MARGIN + 10}" y="{base + 34}" font-size="12" {FONT}>bump pad on M9, '
                  f'partitions at their pin node, cross at the worst node</text>')
    total_height = base + 50

    # REPORTED FIGURE
    report = args.run / "report.json"
    figure = None
    if report.is_file():
        figure = json.loads(report.read_text()).get("figures", {}).get("ir_drop_pct")
    if figure is not None and abs(figure - worst_pct) > 0.005:
        fail(f"{report} gives {figure:.3f}%, its solver output {worst_pct:.3f}%")

    title = args.title or f"Static drop of {top}"
    subtitle = (f"sign-off run {args.run}, database {args.db}, "
                f"supply {supply:.2f} V from {supply_source}")
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{PANEL_WIDTH + 2 * MARGIN}" '
           f'height="{total_height:.0f}">\n<rect width="100%" height="100%" fill="white"/>\n'
           f'<text x="{MARGIN}" y="24" font-size="17" {FONT}>{escape(title)}</text>\n'
           f'<text x="{MARGIN}" y="44" font-size="11" {FONT}>{escape(subtitle)}</text>\n'
           + "\n".join(shapes) + "\n</svg>\n")

    # PNG
    args.out.parent.mkdir(parents=True, exist_ok=True)
    comment = f"Drawn by flow/packet_scheduler/drop_map.py from {args.run}"
    subprocess.run(["convert", "svg:-", "+dither", "-colors", "48", "-depth", "8",
                    "-define", "png:exclude-chunks=date,time", "-set", "comment", comment,
                    f"png:{args.out}"], input=svg.encode(), check=True)
    print(f"{args.out}: worst {worst_pct:.2f}% of {supply:.2f} V ({supply_source}), "
          f"{args.out.stat().st_size} bytes")


main()
