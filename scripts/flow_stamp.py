#!/usr/bin/env python3

import argparse
import hashlib
import os
import pathlib
import re
import shlex
import subprocess
import sys

# Read by every stage that repairs timing.
REPAIR = [
    "HOLD_SLACK_MARGIN", "SETUP_SLACK_MARGIN", "TNS_END_PERCENT", "SETUP_MOVE_SEQUENCE",
    "SKIP_PIN_SWAP", "SKIP_GATE_CLONING", "SKIP_BUFFER_REMOVAL", "SKIP_LAST_GASP", "SKIP_VT_SWAP",
    "SKIP_CRIT_VT_SWAP", "MATCH_CELL_FOOTPRINT", "MAX_REPAIR_TIMING_ITER", "HOLD_BUF_CELL",
    "REPAIR_SETUP_MARGIN",
]

# Stage, the results it starts from, and the flow variables that it reads. A variable whose value
# names a file counts by that file's content.
STAGES = {
    "synth": ([], [
        "DESIGN_NAME", "VERILOG_FILES", "SDC_FILE", "SYNTH_HDL_FRONTEND", "SYNTH_SLANG_ARGS",
        "SYNTH_ARGS", "SYNTH_HIERARCHICAL", "SYNTH_MEMORY_MAX_BITS", "SYNTH_BLACKBOXES",
        "SYNTH_INSBUF", "ABC_AREA", "ABC_CLOCK_PERIOD_IN_PS", "ABC_DRIVER_CELL", "ABC_LOAD_IN_FF",
        "ADDER_MAP_FILE", "LATCH_MAP_FILE", "CLKGATE_MAP_FILE", "TIEHI_CELL_AND_PORT",
        "TIELO_CELL_AND_PORT", "MIN_BUF_CELL_AND_PORTS", "LIB_FILES", "CORNER", "PRE_SYNTH_TCL",
        "POST_SYNTH_TCL",
    ]),
    "floorplan": (["1_synth.odb", "1_synth.sdc"], [
        "DIE_AREA", "CORE_AREA", "PLACE_SITE", "MAKE_TRACKS", "FASTROUTE_TCL", "FOOTPRINT_TCL",
        "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V",
        "REMOVE_ABC_BUFFERS", "TIE_SEPARATION", "SETUP_SLACK_MARGIN", "PRE_FLOORPLAN_TCL",
        "POST_FLOORPLAN_TCL",
    ]),
    "macros": (["2_1_floorplan.odb", "2_1_floorplan.sdc"], [
        "MACRO_PLACEMENT_TCL", "MACRO_PLACE_HALO", "MACRO_BLOCKAGE_HALO", "PRE_MACRO_PLACE_TCL",
        "MACRO_CHANNEL", "HEAD_MACROS", "TAIL_MACROS", "LANE_MACROS",
        "POST_MACRO_PLACE_TCL", "RTLMP_ARGS",
    ]),
    "taps": (["2_2_floorplan_macro.odb"], [
        "TAPCELL_TCL", "TAP_CELL_NAME", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
        "PRE_TAPCELL_TCL", "POST_TAPCELL_TCL",
    ]),
    "grid": (["2_3_floorplan_tapcell.odb"], [
        "PDN_TCL", "PRE_PDN_TCL", "POST_PDN_TCL", "MACROS",
    ]),
    "stitch": (["2_floorplan.odb", "2_floorplan.sdc"], [
        "PLACE_DENSITY", "PLACE_DENSITY_LB_ADDON", "CELL_PAD_IN_SITES_GLOBAL_PLACEMENT",
        "PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL", "PARTITION_CHAIN_LENGTHS",
    ]),
    "global_place": (["3_2_place_iop.odb"], [
        "PLACE_DENSITY", "PLACE_DENSITY_LB_ADDON", "CELL_PAD_IN_SITES_GLOBAL_PLACEMENT",
        "GLOBAL_PLACEMENT_ARGS", "GPL_TIMING_DRIVEN", "GPL_ROUTABILITY_DRIVEN",
        "DONT_BUFFER_PORTS", "BUFFER_PORTS_ARGS", "MIN_PLACE_STEP_COEF", "MAX_PLACE_STEP_COEF",
        "ROUTING_LAYER_ADJUSTMENT", "PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL",
    ]),
    "resize": (["3_3_place_gp.odb"], [
        "CAP_MARGIN", "SLEW_MARGIN", "EARLY_SIZING_CAP_RATIO", "PRE_RESIZE_TCL", "POST_RESIZE_TCL",
    ]),
    "detail_place": (["3_4_place_resized.odb"], [
        "CELL_PAD_IN_SITES_DETAIL_PLACEMENT", "DETAIL_PLACEMENT_ARGS", "ENABLE_DPO",
        "DPO_MAX_DISPLACEMENT", "PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL",
    ]),
    "timing": (["3_place.odb"], [
        "TIMING_SDC_FILES", "TIMING_REPORT_TCL",
    ]),
    "cts": (["3_place.odb", "3_place.sdc"], [
        "CTS_ARGS", "CTS_BUF_LIST", "CTS_BUF_DISTANCE", "CTS_CLUSTER_SIZE", "CTS_CLUSTER_DIAMETER",
        "CTS_LIB_NAME", "PRE_CTS_TCL", "POST_CTS_TCL", "SKIP_CTS_REPAIR_TIMING", "REPAIR_SDC_FILE",
        "CLOCK_TARGET_PS", "CLOCK_DELAY_CELL", "CELL_PAD_IN_SITES_DETAIL_PLACEMENT",
    ] + REPAIR),
    "global_route": (["4_cts.odb", "4_cts.sdc"], [
        "FASTROUTE_TCL", "PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL", "GLOBAL_ROUTE_ARGS",
        "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER",
        "ROUTING_LAYER_ADJUSTMENT", "SKIP_INCREMENTAL_REPAIR", "CAP_MARGIN", "SLEW_MARGIN",
        "RECOVER_POWER", "SKIP_ANTENNA_REPAIR", "MAX_REPAIR_ANTENNAS_ITER_GRT",
        "ENABLE_RESISTANCE_AWARE", "VIA_IN_PIN_MIN_LAYER", "VIA_IN_PIN_MAX_LAYER",
        "CELL_PAD_IN_SITES_DETAIL_PLACEMENT",
    ] + REPAIR),
    "route": (["5_1_grt.odb", "5_1_grt.sdc"], [
        "DETAILED_ROUTE_ARGS", "DETAILED_ROUTE_END_ITERATION", "PRE_DETAIL_ROUTE_TCL",
        "POST_DETAIL_ROUTE_TCL", "SKIP_ANTENNA_REPAIR_POST_DRT", "MAX_REPAIR_ANTENNAS_ITER_DRT",
        "OR_SEED", "OR_K", "DISABLE_VIA_GEN", "REPAIR_PDN_VIA_LAYER", "VIA_IN_PIN_MIN_LAYER",
        "VIA_IN_PIN_MAX_LAYER", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "FILL_CELLS",
        "PRE_FILLCELL_TCL", "POST_FILLCELL_TCL",
    ]),
    "eco": (["5_route_dr.odb", "5_route.sdc"], [
        "ECO_TCL", "ECO_APPLY_TCL", "SUPPLY_VIAS_TCL", "ECO_SDC_FILE", "ECO_SETUP_TARGET_PS",
        "ECO_HOLD_FLOOR_PS", "RCX_RULES",
    ]),
    "finish": (["5_route.odb", "5_route.sdc"], [
        "USE_FILL", "FILL_CONFIG", "PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL",
        "PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL", "RCX_RULES", "PWR_NETS_VOLTAGES",
        "GND_NETS_VOLTAGES", "GDS_FILES", "GDS_ALLOW_EMPTY", "ADDITIONAL_GDS",
        "KLAYOUT_TECH_FILE", "GDS_LAYER_MAP", "SEAL_GDS",
    ]),
    "cts_timing": (["4_cts.odb"], ["STAGE_REPORT_TCL", "TIMING_SDC_FILES"]),
    "global_route_timing": (["5_1_grt.odb", "5_1_grt_slow.spef", "5_1_grt_fast.spef"], [
        "STAGE_REPORT_TCL", "TIMING_SDC_FILES",
    ]),
    "final_timing": (["6_final.odb"], ["STAGE_REPORT_TCL", "TIMING_SDC_FILES", "RCX_RULES"]),
}

# Read by every stage.
COMMON = [
    "PLATFORM", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS", "CORNERS",
    "SLOW_LIB_FILES", "FAST_LIB_FILES", "DONT_USE_CELLS", "ASAP7_USE_VT", "SET_RC_TCL",
    "PLATFORM_TCL",
]


def read_vars(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r'export (\w+)="(.*)"$', line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def expand(value, flow_home):
    return value.replace("${FLOW_HOME}", flow_home)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--vars", required=True, help="the flow's variables, from 'make vars'")
    parser.add_argument("--results", required=True, help="the partition's results folder")
    parser.add_argument("--root", required=True, help="the project's root, left out of the key")
    parser.add_argument("--out", required=True)
    parser.add_argument("--show", action="store_true", help="print what goes into the key")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    root = os.path.realpath(arguments.root)
    values = read_vars(arguments.vars)
    previous, names = STAGES[arguments.stage]

    digest = hashlib.sha256()

    def add(label, data):
        digest.update(label.encode() + b"\0" + data + b"\0")
        if arguments.show:
            print(f"{label}: {hashlib.sha256(data).hexdigest()[:12]}")

    for name in previous:
        path = pathlib.Path(arguments.results, name)
        if not path.exists():
            sys.exit(f"flow_stamp: {path} is missing, so stage {arguments.stage} has nothing to start from")
        add(name, path.read_bytes())

    # Hook scripts source the shared procs, so their content counts after synthesis.
    if arguments.stage != "synth":
        add("procs.tcl", pathlib.Path(root, "flow/common/procs.tcl").read_bytes())

    for name in COMMON + names:
        value = expand(values.get(name, ""), flow_home)
        add(name, value.replace(root, "<root>").encode())
        for word in shlex.split(value):
            if os.path.isfile(word):
                add(f"{name}:{os.path.basename(word)}", pathlib.Path(word).read_bytes())

    key = digest.hexdigest() + "\n"
    out = pathlib.Path(arguments.out)
    if not out.exists() or out.read_text() != key:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(key)
        print(f"{arguments.stage}: inputs changed")

        # The RTL that synthesis is about to read: its last commit, and whether the work tree
        # differs from it. The placement summary quotes it.
        if arguments.stage == "synth":
            sources = shlex.split(values.get("VERILOG_FILES", ""))
            git = ["git", "-C", root]
            commit = subprocess.run(git + ["log", "-1", "--format=%h", "--"] + sources,
                                    capture_output=True, text=True).stdout.strip()
            changed = subprocess.run(git + ["status", "--porcelain", "--"] + sources,
                                     capture_output=True, text=True).stdout.strip()
            note = " (work tree differs)" if changed else ""
            out.with_name("rtl.txt").write_text(f"{commit or 'uncommitted'}{note}\n")


if __name__ == "__main__":
    main()
