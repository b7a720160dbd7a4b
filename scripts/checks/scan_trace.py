#!/usr/bin/env python3
# Run with: openroad -python -no_splash -exit scripts/checks/scan_trace.py --db X.odb --out DIR

import argparse
import json
import os
import pathlib
import re
import sys

from openroad import Design, Tech

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
HOPS = 64  # buffers and inverters allowed between two links


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None]
    return outputs[0].getNet() if len(outputs) == 1 else None


def next_links(net):
    # Walk through buffers and inverters from a net to every chain pin that it reaches.
    found = []
    queue = [(net, 0, 0)]
    seen = set()
    while queue:
        current, parity, hops = queue.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), parity))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if pin.startswith("scan_in"):
                    found.append(("block", (inst, pin), parity))
                continue
            if is_scan_flop(master):
                if pin == "SI":
                    found.append(("flop", inst, parity))
                continue
            name = master.getName()
            if hops < HOPS and (BUFFER.match(name) or INVERTER.match(name)):
                output = single_output(inst)
                if output is not None:
                    queue.append((output, parity ^ bool(INVERTER.match(name)), hops + 1))
    return found


def trace(block, index):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        return {"index": index, "error": f"scan_in[{index}] missing or unconnected"}
    links = []
    flops = []
    parity = 0
    net = start.getNet()
    while True:
        found = next_links(net)
        if len(found) != 1:
            names = [kind for kind, _, _ in found]
            return {"index": index, "flops": flops, "links": links, "parity": parity,
                    "error": f"after {len(flops)} flops the chain reaches {len(found)} chain pins {names}"}
        kind, target, hop_parity = found[0]
        parity ^= hop_parity
        if kind == "port":
            return {"index": index, "flops": flops, "links": links, "parity": parity, "end": target}
        if kind == "flop":
            if target.getName() in flops:
                return {"index": index, "flops": flops, "links": links, "parity": parity,
                        "error": f"loop at {target.getName()}"}
            flops.append(target.getName())
            # SDFH and SDFL have only QN, so every such link inverts.
            output = target.findITerm("QN")
            if output is not None:
                parity ^= 1
            else:
                output = target.findITerm("Q")
            net = output.getNet() if output is not None else None
        else:
            inst, pin = target
            links.append({"after": len(flops), "instance": inst.getName(),
                          "master": inst.getMaster().getName(), "pin": pin})
            output = inst.findITerm(pin.replace("scan_in", "scan_out"))
            net = output.getNet() if output is not None else None
        if net is None:
            return {"index": index, "flops": flops, "links": links, "parity": parity,
                    "error": "an open output on the chain"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="a database")
    parser.add_argument("--verilog", help="a netlist, read with the kit's LEF in place of a database")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tech = Tech()
    if args.verilog:
        lef = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
            tech.readLef(str(lef / name))
    design = Design(tech)
    if args.verilog:
        design.readVerilog(args.verilog)
        design.evalTclString(f"link_design {args.top}")
    else:
        design.readDb(args.db)
    block = design.getBlock()

    # NETLIST
    # Physical cells stay out, so that every instance in the netlist has a model.
    design.evalTclString(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {out / 'netlist.v'}")

    scan_flops = sorted(inst.getName() for inst in block.getInsts() if is_scan_flop(inst.getMaster()))
    other_flops = sorted(inst.getName() for inst in block.getInsts()
                         if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName()))
    chains = [trace(block, index) for index in range(args.chains)]
    masters = sorted({inst.getMaster().getName() for inst in block.getInsts()})
    report = {"db": args.db or args.verilog, "block": block.getName(), "scan_flops": scan_flops,
              "other_flops": other_flops, "chains": chains, "masters": masters}
    (out / "trace.json").write_text(json.dumps(report, indent=1))
    print(f"{block.getName()}: {len(scan_flops)} scan flops, chains "
          + ", ".join(str(len(chain.get("flops", []))) for chain in chains))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a crash must not pass for a result
        print(f"scan_trace: {error!r}")
        sys.exit(1)
