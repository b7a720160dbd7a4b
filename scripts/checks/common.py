import pathlib
import re
import subprocess
import sys
import traceback

ROOT = pathlib.Path(__file__).resolve().parents[2]

# The kit's clock gate has no function in Liberty. Its latch is open while the clock is low.
ICG_MODEL = """module {name} (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def results(level):
    return ROOT / "build" / level / "results/asap7" / level / "base"


# Databases of the flow, most advanced first.
STAGES = [("6_final.odb", "routed"), ("5_route.odb", "routed"), ("5_1_grt.odb", "globally routed"),
          ("4_cts.odb", "after the clock tree"), ("3_place.odb", "placed")]


def level_database(level, earliest="3_place.odb"):
    # The most advanced database of the current run: one older than the placed database is left
    # over from an earlier run.
    folder = results(level)
    stages = STAGES[:[name for name, _ in STAGES].index(earliest) + 1]
    placed = folder / "3_place.odb"
    since = placed.stat().st_mtime if placed.exists() else 0
    for name, stage in stages:
        path = folder / name
        if path.exists() and path.stat().st_mtime >= since:
            return path, stage
    return None, f"no {' or '.join(name for name, _ in stages)} in {folder.relative_to(ROOT)}"


# A SPEF name that the netlist lacks: the SPEF belongs to another netlist, is read under the wrong
# path, or names a net after an instance, and the net keeps only part of its parasitics.
SPEF_MISS = re.compile(r"^Warning \d+: (\S+\.spef) line \d+, .* not found\.")


def annotation(folder, inputs):
    # Per level of a flat session: (level, nets, loaded nets without parasitics, SPEF misses).
    counts = folder / "annotation_levels.txt"
    log = folder / "sta.log"
    if not counts.exists() or not log.exists():
        return None
    misses = {}
    reading = "top"
    for line in log.read_text().splitlines():
        if line.startswith("PARASITICS "):
            reading = line.split()[1]
        elif SPEF_MISS.match(line):
            misses[reading] = misses.get(reading, 0) + 1
    levels = []
    for line in counts.read_text().splitlines():
        level, nets, bare = line.split()
        name = inputs["top"] if level == "top" else level
        levels.append((name, int(nets), int(bare), misses.get(level, 0)))
    return levels


def run(command, log=None, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    except FileNotFoundError as error:
        return 127, [str(error)]
    text = result.stdout + result.stderr
    if log is not None:
        pathlib.Path(log).write_text(text)
    return result.returncode, text.strip().splitlines()


class Checks:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, ok, label, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {label}" + (f": {detail}" if detail else ""))
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def fail(self, label, detail=""):
        return self.check(False, label, detail)

    def finish(self):
        # A check that judged nothing has not passed.
        if not self.passed and not self.failed:
            self.fail(self.name, "nothing was judged")
        print(f"{self.name}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def guard(main):
    # A crash is a failure, never a pass.
    try:
        return main()
    except Exception:
        traceback.print_exc()
        print("FAIL the check could not run to its end")
        return 1
