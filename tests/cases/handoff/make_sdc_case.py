#!/usr/bin/env python3
# Run with: openroad -python -no_splash -exit make_sdc_case.py --out DIR

import argparse
import os
import pathlib
import re
import shutil

import openroad

HERE = pathlib.Path(__file__).resolve().parent
LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
NAME = "sdc_case"

# Every load gets 0.3 fF and a wire whose resistance grows with the load's place on its net, so
# that the flops see different clock arrivals.
WIRE_KOHM = {"clock": 0.08, "data": 0.05}
LOAD_FF = 0.3


def nets(netlist):
    # Net name to {pin: direction} from the instance connections, ports by name.
    found = {}
    for instance, body in re.findall(r"^\s*\w+\s+(\w+)\s*\((.*?)\);", netlist, re.M):
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", body):
            found.setdefault(net, {})[f"{instance}:{pin}"] = "O" if pin in ("Y", "QN") else "I"
    for direction, port in re.findall(r"^\s*(input|output)\s+(\w+);", netlist, re.M):
        found.setdefault(port, {})[port] = "I" if direction == "input" else "O"
    return found


def spef(netlist):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{NAME}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "make_sdc_case.py"',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 UH", ""]
    for net, pins in sorted(nets(netlist).items()):
        # A port drives its net when it is an input, and loads it when it is an output.
        drivers = [pin for pin, direction in pins.items() if (direction == "O") != (":" not in pin)]
        loads = [pin for pin in pins if pin not in drivers]
        kind = "clock" if net.startswith("clock") or net == "core_clk" else "data"
        lines += [f"*D_NET {net} {LOAD_FF * len(loads):.3f}", "*CONN"]
        for pin in pins:
            tag = "*I" if ":" in pin else "*P"
            direction = pins[pin] if ":" in pin else ("I" if pin in drivers else "O")
            lines.append(f"{tag} {pin} {direction}")
        lines.append("*CAP")
        lines += [f"{number} {load} {LOAD_FF}" for number, load in enumerate(loads, 1)]
        lines.append("*RES")
        lines += [f"{number} {drivers[0]} {load} {WIRE_KOHM[kind] * number}" for number, load in enumerate(loads, 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    package = out / "package"
    package.mkdir(parents=True, exist_ok=True)

    # DATABASE
    tech = openroad.Tech()
    tech.readLef(str(LEF / "asap7_tech_1x_201209.lef"))
    tech.readLef(str(LEF / "asap7sc7p5t_28_R_1x_220121a.lef"))
    design = openroad.Design(tech)
    design.readVerilog(str(HERE / f"{NAME}.v"))
    design.link(NAME)
    design.writeDb(str(out / f"{NAME}.odb"))

    # PACKAGE
    # The hand-off SDC is the level's own, copied unchanged.
    netlist = (HERE / f"{NAME}.v").read_text()
    shutil.copy(HERE / f"{NAME}.v", package / f"{NAME}.v")
    for corner in ("SS", "FF"):
        shutil.copy(HERE / f"{NAME}.func.sdc", package / f"{NAME}.func.{corner}.sdc")
    for corner in ("SS", "FF"):
        (package / f"{NAME}.{corner}.spef").write_text(spef(netlist))


main()
