#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/checks"))
from common import ICG_MODEL, Checks, guard, level_database, run  # noqa: E402

PARTITIONS = {"u_tag_engine": "tag_engine", **{f"u_port_scheduler_{p}": "port_scheduler" for p in range(4)}}
CHAINS = {"port_scheduler": 2, "tag_engine": 4, "packet_scheduler": 12}
BALANCE = 0.10

# Top chain i passes tag engine chain i for i < 4, then two per port scheduler. The top's own
# flops sit in a segment after the partition, so they count into the same chain.
TOP_LINKS = {**{i: ("u_tag_engine", i) for i in range(4)},
             **{4 + 2 * p + j: (f"u_port_scheduler_{p}", j) for p in range(4) for j in range(2)}}

EMPTY_MODEL = "module {name} ();\nendmodule\n"


def trace_level(database, out, chains, top=None):
    source = ["--verilog", str(database), "--top", top] if top else ["--db", str(database)]
    code, lines = run(["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts/checks/scan_trace.py"),
                       *source, "--out", str(out), "--chains", str(chains)])
    if code:
        raise RuntimeError("scan trace failed: " + " / ".join(lines[-3:]))
    return json.loads((out / "trace.json").read_text())


def liberty_models(out):
    # Function models of every standard cell, read from the slow corner's Liberty.
    models = out / "cells.v"
    if models.exists():
        return models
    library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = sorted(path for path in library.glob("asap7sc7p5t_*_SS_nldm_*.lib*")
                   if "SRAM" not in path.name and "FAKE" not in path.name and "250407" not in path.name)
    if not files:
        raise RuntimeError(f"no Liberty files in {library}")
    script = out / "cells.ys"
    # The ICGs have no function in Liberty, so they are left out here and written below.
    script.write_text("".join(f"read_liberty -overwrite -ignore_miss_func {path}\n" for path in files)
                      + f"write_verilog -noattr {models}.tmp\n")
    code, lines = run(["yosys", "-q", "-s", str(script)])
    if code:
        raise RuntimeError("yosys: " + " / ".join(lines[-3:]))
    pathlib.Path(f"{models}.tmp").rename(models)
    return models


def ports_of(netlist):
    ports = []
    for direction, msb, lsb, name in re.findall(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);",
                                                netlist.read_text(), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        raise RuntimeError(f"no ports read from {netlist}")
    return ports


def testbench(module, ports, chains, cycles, out):
    connections = []
    for direction, name, width in ports:
        if name == "core_clk":
            connections.append(".core_clk(core_clk)")
        elif name == "scan_enable":
            connections.append(".scan_enable(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    text = f"""module scan_tb;
  logic core_clk = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];
  integer file;

  {module} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  // Sampled before each new bit goes in, so line n holds the output after n rising edges.
  initial begin
    $readmemb("{out / 'pattern.txt'}", pattern);
    file = $fopen("{out / 'shift.txt'}", "w");
    for (int n = 0; n < {cycles}; n++) begin
      #1;
      $fdisplay(file, "%b", scan_out);
      scan_in = pattern[n];
      #4 core_clk = 1'b1;
      #5 core_clk = 1'b0;
    end
    $fclose(file);
    $finish;
  end
endmodule
"""
    (out / "scan_tb.sv").write_text(text)


def simulate(level, netlists, models, chains, cycles, out, threads):
    extra = [out / "icg.v"]
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--Mdir", str(build), "-o", "scan_sim",
               "-CFLAGS", "-O1", str(models), *map(str, extra),
               str(ROOT / "tb/models/fakeregfile_128x64.sv"), str(ROOT / "tb/models/fakeregfile_64x64.sv"),
               *map(str, netlists), str(out / "scan_tb.sv")]
    code, lines = run(command, log=out / "verilator.log")
    if code:
        raise RuntimeError("verilator: " + " / ".join(lines[-4:]))
    code, lines = run([str(build / "scan_sim"), "+verilator+seed+7", "+verilator+rand+reset+2"],
                      log=out / "sim.log")
    if code:
        raise RuntimeError("simulation: " + " / ".join(lines[-3:]))
    rows = (out / "shift.txt").read_text().split()
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise RuntimeError(f"shift.txt holds {len(rows)} rows, {cycles} expected")
    # %b prints the highest bit first.
    return [[row[chains - 1 - index] for row in rows] for index in range(chains)]


def match(pattern, observed, length, parity):
    misses = [n for n in range(length, len(observed))
              if observed[n] != str(int(pattern[n - length]) ^ parity)]
    return misses


def fitted_delay(pattern, observed):
    for delay in range(1, len(observed) // 2):
        for parity in (0, 1):
            if not match(pattern, observed, delay, parity):
                return delay, parity
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["port_scheduler", "tag_engine", "packet_scheduler"])
    parser.add_argument("--netlist", help="a netlist to check in place of the levels")
    parser.add_argument("--top", help="the netlist's module")
    parser.add_argument("--chains", type=int,
                        help="chains of the netlist or level checked, else the level's own count")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    checks = Checks("scan")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    name = args.level or args.top
    chains = args.chains or CHAINS.get(args.level, 2)

    # TRACE
    traces = {}
    levels = [args.level] if args.level else [name]
    if args.level == "packet_scheduler":
        levels = ["tag_engine", "port_scheduler", "packet_scheduler"]
    for level in levels:
        if args.netlist:
            database, stage = ROOT / args.netlist, "netlist"
        else:
            database, stage = level_database(level)
        if database is None or not database.exists():
            checks.fail(f"{level} database", f"none found ({stage})")
            return checks.finish()
        print(f"{level}: {database.relative_to(ROOT) if database.is_relative_to(ROOT) else database} ({stage})")
        traces[level] = trace_level(database, out / level, chains if level == levels[-1] else CHAINS[level],
                                    args.top if args.netlist else None)

    expected = {}
    for level, trace in traces.items():
        own = trace["chains"]
        for chain in own:
            index = chain["index"]
            ok = "error" not in chain and chain.get("end") == f"scan_out[{index}]"
            checks.check(ok, f"{level} chain {index} from scan_in[{index}] to scan_out[{index}]",
                         chain.get("error") or f"{len(chain['flops'])} flops of its own")
        stitched = [flop for chain in own for flop in chain.get("flops", [])]
        checks.check(sorted(stitched) == trace["scan_flops"] and len(set(stitched)) == len(stitched),
                     f"{level} chains hold every scan flop once",
                     f"{len(stitched)} links, {len(set(stitched))} distinct, {len(trace['scan_flops'])} scan flops")
        checks.check(not trace["other_flops"], f"{level} has no flop outside scan",
                     ", ".join(trace["other_flops"][:5]) or "none")

    # EXPECTED LENGTH AND POLARITY
    top = traces.get("packet_scheduler")
    for chain in traces[levels[-1]]["chains"]:
        index = chain["index"]
        length = len(chain.get("flops", []))
        parity = chain.get("parity", 0)
        if top is not None:
            links = chain.get("links", [])
            want = TOP_LINKS.get(index)
            got = [(link["instance"], int(link["pin"][8:-1])) for link in links]
            checks.check(got == ([want] if want else []), f"chain {index} passes {want or 'no partition'}",
                         f"{got or 'none'}")
            for link in links:
                partition = traces[PARTITIONS.get(link["instance"], "")]["chains"][int(link["pin"][8:-1])]
                length += len(partition.get("flops", []))
                parity ^= partition.get("parity", 0)
        expected[index] = (length, parity)
    print("chain lengths: " + ", ".join(f"[{index}] {length}" for index, (length, _) in sorted(expected.items())))

    # BALANCE
    # A shift takes as many cycles as the longest chain at the level's pins, partitions included.
    lengths = [length for _, (length, _) in sorted(expected.items())]
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    checks.check(spread <= BALANCE, f"{name} chains balanced at the pins within {BALANCE:.0%}",
                 f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, {spread:.1%} apart")
    if any("error" in chain for trace in traces.values() for chain in trace["chains"]):
        print("no simulation of a broken chain")
        return checks.finish()

    # SIMULATION
    level = levels[-1]
    models = liberty_models(out)
    masters = set()
    for trace in traces.values():
        masters.update(trace["masters"])
    icgs = sorted(master for master in masters if master.startswith("ICG"))
    (out / level).mkdir(parents=True, exist_ok=True)
    sim_out = out / level
    model_names = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))
    empty = sorted(master for master in masters
                   if re.match(r"^(TAPCELL|FILLER|DECAP)", master) and master not in model_names)
    (sim_out / "icg.v").write_text("".join(ICG_MODEL.format(name=icg) for icg in icgs)
                                   + "".join(EMPTY_MODEL.format(name=cell) for cell in empty))
    longest = max(length for length, _ in expected.values())
    cycles = 2 * longest + 16
    generator = random.Random(2024)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    (sim_out / "pattern.txt").write_text(
        "".join("".join(str(pattern[index][n]) for index in reversed(range(chains))) + "\n" for n in range(cycles)))
    netlists = [out / part / "netlist.v" for part in traces if part != level] + [out / level / "netlist.v"]
    testbench(traces[level]["block"], ports_of(out / level / "netlist.v"),
              chains, cycles, sim_out)
    observed = simulate(level, netlists, models, chains, cycles, sim_out, args.threads)
    for index in range(chains):
        length, parity = expected[index]
        misses = match(pattern[index], observed[index], length, parity)
        detail = f"{length} flops, {'inverted' if parity else 'true'}, {cycles - length} bits compared"
        if misses:
            fit = fitted_delay(pattern[index], observed[index])
            detail += f", {len(misses)} wrong from cycle {misses[0]}"
            detail += f", output fits a delay of {fit[0]} (parity {fit[1]})" if fit else ", output fits no delay"
        checks.check(not misses, f"{level} chain {index} shifts the pattern through", detail)
    return checks.finish()


if __name__ == "__main__":
    sys.exit(guard(main))
