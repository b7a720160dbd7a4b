#!/usr/bin/env python3
import filecmp
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
    return result.returncode, tail


def vectors_current():
    # The committed scenario files must be exactly what the model writes now.
    with tempfile.TemporaryDirectory() as folder:
        code, tail = run([sys.executable, "model/generate_vectors.py", "--out", folder])
        if code:
            return False, tail
        committed = sorted(path.name for path in (ROOT / "tb/vectors").glob("*.hex"))
        fresh = sorted(path.name for path in pathlib.Path(folder).glob("*.hex"))
        if committed != fresh:
            return False, [f"files differ: {committed} against {fresh}"]
        stale = [name for name in fresh
                 if not filecmp.cmp(ROOT / "tb/vectors" / name, pathlib.Path(folder) / name, shallow=False)]
        return not stale, [f"stale: {stale}"] if stale else ["all current"]


def reset_check():
    code, tail = run([sys.executable, "tb/reset_x_check.py", "--out", "build/tests/reset_x"])
    return code == 0, tail


def reset_check_rejects_bad_input():
    code, tail = run([sys.executable, "tb/reset_x_check.py", "--out", "build/tests/reset_x_bad", "--bad-input"])
    return code != 0, tail


def bumps_current():
    code, tail = run([sys.executable, "scripts/bump_sources.py", "--check"])
    return code == 0, tail


def bumps_reject_moved_point():
    code, tail = run([sys.executable, "scripts/bump_sources.py", "--check",
                      "--file", "tests/cases/bumps/moved_point.toml"])
    return code != 0, tail


def short_edge_deck():
    # Each gap 1 nm short of its limit is reported once, and none at the limit.
    out = ROOT / "build/tests/short_edges"
    python = os.environ.get("PYTHON_EXE") or sys.executable
    code, tail = run([python, "tests/cases/drc/make_case.py", "--out", str(out)])
    if code:
        return False, tail
    report = out / "short_edges.lyrdb"
    report.unlink(missing_ok=True)
    code, tail = run(["klayout", "-b", "-r", "signoff/short_edges.drc", "-rd", f"input={out / 'short_edges.gds'}",
                      "-rd", "top_cell=short_edges", "-rd", f"report={report}"])
    if code or not report.exists():
        return False, tail + [f"klayout exit {code}"]
    found = sorted(re.findall(r"<item>.*?<category>'?([^<']+?)'?</category>", report.read_text(), re.S))
    expected = sorted((out / "expected.txt").read_text().split())
    return found == expected, [f"reported {found}", f"expected {expected}"]


def main():
    checks = [
        ("scenario files match the model", vectors_current),
        ("no unknown control output after reset", reset_check),
        ("reset check rejects a design held in reset", reset_check_rejects_bad_input),
        ("bump list follows the outline and the M9 straps", bumps_current),
        ("bump check rejects a point off its strap", bumps_reject_moved_point),
        ("short-edge deck reports each gap under its limit", short_edge_deck),
    ]
    passed = 0
    failed = 0
    for name, check in checks:
        try:
            good, lines = check()
        except Exception as error:  # a check that cannot run fails
            good, lines = False, [repr(error)]
        print(f"{'PASS' if good else 'FAIL'}  {name}")
        for line in lines:
            print(f"      {line}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
