#!/usr/bin/env python3
"""Builds the patched copy of the design sources that an ECO signs off.

The frozen sources stay as they are. The copy holds rtl/, tb/, tests/, model/
and designs/, with the given patches applied in order; its design files name
the copy's sources, and its bench reads the copy's cases.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "tests", "model", "designs")
CASE_ROOT = 'string case_root = "tests/cases";'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of the copy, below the project root")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in this order")
    args = parser.parse_args()

    out = Path(args.out)
    if out.is_absolute() or ".." in out.parts:
        sys.exit("eco_copy.py: --out must be a folder below the project root")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__"))

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_copy.py: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    # design files name the copy's sources
    prefix = out.as_posix() + "/"
    for design in sorted((out / "designs").glob("*.json")):
        config = json.loads(design.read_text())
        config["files"] = [prefix + name for name in config["files"]]
        if config.get("model"):
            config["model"] = prefix + config["model"]
        bench = config.get("bench") or {}
        for key in ("files", "data"):
            if bench.get(key):
                bench[key] = [prefix + name for name in bench[key]]
        design.write_text(json.dumps(config, indent=2) + "\n")

    # the bench reads the copy's cases
    bench = out / "tb" / "fvs_tb.sv"
    text = bench.read_text()
    if text.count(CASE_ROOT) != 1:
        sys.exit(f"eco_copy.py: {bench} does not set its case folder as expected")
    bench.write_text(text.replace(CASE_ROOT, f'string case_root = "{prefix}tests/cases";'))
    print(f"copy in {out}")


if __name__ == "__main__":
    main()
