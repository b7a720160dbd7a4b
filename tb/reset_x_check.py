#!/usr/bin/env python3
import argparse
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELL_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "bench" / "reset_x"))
    parser.add_argument("--bad-input", action="store_true", help="leave reset high, which the check must reject")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"RESET X CHECK FAIL: {tool} not found")
    cells = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    cell_files = [cells / name for name in CELL_FILES]
    for path in cell_files:
        if not path.is_file():
            sys.exit(f"RESET X CHECK FAIL: cell model {path} not found")

    # The package goes first, because every other file imports it.
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    package = ROOT / "rtl" / "scheduler_pkg.sv"
    sources = [package] + [path for path in rtl if path != package]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv")) + cell_files + [ROOT / "tb" / "reset_x_check.sv"]

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "reset_x_check.vvp"
    compile_command = ["iverilog", "-g2012", "-gno-assertions", "-s", "reset_x_check", "-o", str(binary)] + [str(path) for path in sources]
    result = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("RESET X CHECK FAIL: the design does not compile in Icarus")

    run_command = ["vvp", "-n", str(binary)] + (["+skip_reset"] if arguments.bad_input else [])
    result = subprocess.run(run_command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    (out / "run.log").write_text(result.stdout + result.stderr)
    print(result.stdout.strip())
    passed = result.returncode == 0 and "RESET X CHECK PASS" in result.stdout
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
