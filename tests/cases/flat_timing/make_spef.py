#!/usr/bin/env python3
import pathlib

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR "none"
*PROGRAM "tests/cases/flat_timing/make_spef.py"
*VERSION "1"
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""
BUFFER = "BUFx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
AND = "AND2x2_ASAP7_75t_R"
GATE = "ICGx2_ASAP7_75t_R"
INVERTER = "INVx2_ASAP7_75t_R"
FILE = "fakeregfile_64x64"


def port(name, direction):
    return (name, "P", direction, None)


def pin(name, direction, cell=None):
    return (name, "I", direction, cell)


def net(name, driver, loads):
    nodes = [driver] + loads
    text = f"\n*D_NET {name} {0.5 * len(nodes):.1f}\n*CONN\n"
    for node, kind, direction, cell in nodes:
        text += f"*{kind} {node} {direction}" + (f" *D {cell}" if cell else "") + "\n"
    text += "*CAP\n" + "".join(f"{index + 1} {node[0]} 0.5\n" for index, node in enumerate(nodes))
    text += "*RES\n" + "".join(f"{index + 1} {driver[0]} {node[0]} 20\n" for index, node in enumerate(loads))
    return text + "*END\n"


top = HEADER.format(design="case_top")
top += net("core_clk", port("core_clk", "I"),
           [pin("u_late_1:A", "I", BUFFER), pin("u_launch:CLK", "I", FLOP), pin("u_near:core_clk", "I")])
for stage in range(1, 8):
    top += net(f"late_{stage}", pin(f"u_late_{stage}:Y", "O", BUFFER), [pin(f"u_late_{stage + 1}:A", "I", BUFFER)])
far_clock = net("late_8", pin("u_late_8:Y", "O", BUFFER), [pin("u_far:core_clk", "I")])
top += far_clock
top += net("d", port("d", "I"), [pin("u_launch:D", "I", FLOP)])
top += net("launch_q", pin("u_launch:QN", "O", FLOP), [pin("u_near:d", "I"), pin("u_far:d", "I")])
top += net("near_q", pin("u_near:q", "O"), [pin("u_join:A", "I", AND)])
top += net("far_q", pin("u_far:q", "O"), [pin("u_join:B", "I", AND)])
top += net("q", pin("u_join:Y", "O", AND), [port("q", "O")])

part = HEADER.format(design="part")
part += net("core_clk", port("core_clk", "I"), [pin("u_clock:A", "I", BUFFER)])
part += net("clock_local", pin("u_clock:Y", "O", BUFFER), [pin("u_flop:CLK", "I", FLOP)])
part += net("d", port("d", "I"), [pin("u_flop:D", "I", FLOP)])
part += net("q", pin("u_flop:QN", "O", FLOP), [port("q", "O")])

gated = HEADER.format(design="case_gated")
gated += net("core_clk", port("core_clk", "I"), [pin("u_gate:CLK", "I", GATE), pin("u_func_gate:A", "I", AND)])
gated += net("scan_enable", port("scan_enable", "I"),
             [pin("u_gate:SE", "I", GATE), pin("u_scan_invert:A", "I", INVERTER)])
gated += net("enable", port("enable", "I"), [pin("u_gate:ENA", "I", GATE)])
gated += net("gated_clock", pin("u_gate:GCLK", "O", GATE),
             [pin("u_launch:CLK", "I", FLOP), pin("u_part:core_clk", "I")])
gated += net("scan_enable_n", pin("u_scan_invert:Y", "O", INVERTER), [pin("u_func_gate:B", "I", AND)])
gated += net("func_clock", pin("u_func_gate:Y", "O", AND), [pin("u_blocked:CLK", "I", FLOP)])
gated += net("d", port("d", "I"), [pin("u_launch:D", "I", FLOP)])
gated += net("launch_q", pin("u_launch:QN", "O", FLOP), [pin("u_part:d", "I")])
gated += net("part_q", pin("u_part:q", "O"), [pin("u_blocked:D", "I", FLOP)])
gated += net("q", pin("u_blocked:QN", "O", FLOP), [port("q", "O")])

file_top = HEADER.format(design="case_file_top")
file_top += net("core_clk", port("core_clk", "I"), [pin("u_launch:CLK", "I", FLOP), pin("u_part:core_clk", "I")])
file_top += net("d", port("d", "I"), [pin("u_launch:D", "I", FLOP)])
file_top += net("launch_q", pin("u_launch:QN", "O", FLOP), [pin("u_part:d", "I")])
file_top += net("q", pin("u_part:q", "O"), [port("q", "O")])

file_part = HEADER.format(design="file_part")
file_part += net("core_clk", port("core_clk", "I"),
                 [pin("u_flop:CLK", "I", FLOP), pin("u_write_1:A", "I", BUFFER), pin("u_file:rclk", "I", FILE)])
for stage in range(1, 8):
    file_part += net(f"write_{stage}", pin(f"u_write_{stage}:Y", "O", BUFFER),
                     [pin(f"u_write_{stage + 1}:A", "I", BUFFER)])
file_part += net("write_8", pin("u_write_8:Y", "O", BUFFER), [pin("u_file:wclk", "I", FILE)])
file_part += net("d", port("d", "I"), [pin("u_flop:D", "I", FLOP)])
file_part += net("q", pin("u_flop:QN", "O", FLOP), [port("q", "O")])

folder = pathlib.Path(__file__).resolve().parent
(folder / "top.spef").write_text(top)
(folder / "top_missing_net.spef").write_text(top.replace(far_clock, ""))
(folder / "part.spef").write_text(part)
(folder / "gated.spef").write_text(gated)
(folder / "file_top.spef").write_text(file_top)
(folder / "file_part.spef").write_text(file_part)
