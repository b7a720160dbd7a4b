#!/usr/bin/env python3
import argparse
import datetime
import getpass
import hashlib
import json
import pathlib
import re
import socket
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True, check=True).stdout


def levels_of(name, levels, top):
    # The levels whose run built a file: the GDS holds every level's layout, and flat timing and
    # the package check read every level.
    if name == f"{top}.gds" or name.startswith("flat_timing/") or name in ("package_check.txt", "sdc_check.txt"):
        return levels
    if name.startswith("htree/") or name.startswith("tap_arrivals"):
        return [top]
    named = [level for level in levels if pathlib.PurePath(name).name.startswith(level)]
    return named[:1]


def last_line(path, pattern):
    if not path.exists():
        return "missing"
    lines = [line for line in path.read_text().splitlines() if re.search(pattern, line)]
    return lines[-1] if lines else "no summary line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--runs", required=True, help="LEVEL=RUN for every level")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--levels", nargs="+", required=True, help="partitions first, top last")
    args = parser.parse_args()
    package = ROOT / args.package
    top = args.levels[-1]
    runs = dict(item.split("=", 1) for item in args.runs.split())
    missing = [level for level in args.levels if not runs.get(level)]
    if missing:
        print(f"make handoff: no run named for {' '.join(missing)}")
        return 1

    # SDCs as sign-off read them
    # Each level's sign-off run records a hash of every input, so an SDC edited since the run
    # would hand over constraints that nobody timed. The package's SDCs are written from these
    # files with the helper's result filled in, so the files themselves are compared.
    verdicts = {}
    stale = []
    for level in args.levels:
        report = json.loads((ROOT / args.signoff / level / "report.json").read_text())
        verdicts[level] = report["verdict"]
        for path, digest in report["inputs"].items():
            if path.startswith("constraints/") and path.endswith(".sdc"):
                stem = pathlib.PurePath(path).stem
                copies = [copy.name for copy in sorted(package.glob(f"{stem}.*.sdc"))]
                if copies and sha256(ROOT / path) != digest:
                    stale.append(f"{path}, from which {' and '.join(copies)} are written, differs from the file "
                                 f"that sign-off of {level} read")
    for line in stale:
        print(f"make handoff: {line}, run make signoff")
    if stale:
        return 1

    changed = git("diff", "--name-only", "HEAD").split()
    lines = [
        f"commit      {git('rev-parse', 'HEAD').strip()}",
        f"work tree   {'clean' if not changed else f'{len(changed)} tracked files differ from the commit'}",
        *[f"              {name}" for name in changed],
        f"built       {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M:%S} UTC by "
        f"{getpass.getuser()}@{socket.gethostname()}, make handoff",
        "runs        " + ", ".join(f"{level} {runs[level]}" for level in args.levels),
        "sign-off    " + ", ".join(f"{level} {verdicts[level]}" for level in args.levels),
        "package     " + last_line(package / "package_check.txt", r"^hand-off package: "),
        "",
        f"{'sha256':64}  {'bytes':>11}  {'runs':16}  file",
    ]
    files = sorted(path for path in package.rglob("*")
                   if path.is_file() and path.name != "MANIFEST" and "work" not in path.relative_to(package).parts
                   and not path.name.endswith((".new", ".failed")))
    for path in files:
        name = str(path.relative_to(package))
        built_by = ",".join(runs[level] for level in levels_of(name, args.levels, top)) or "commit"
        lines.append(f"{sha256(path)}  {path.stat().st_size:>11}  {built_by:16}  {name}")
    (package / "MANIFEST").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
