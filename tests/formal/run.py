#!/usr/bin/env python3
"""Proves surviving mutants equivalent to the RTL, each on the smallest unit that holds it."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent

# PROOFS
# Each mutant is a copy of the named RTL files with its modules renamed and
# the draw's one change applied, next to the unmutated RTL in a miter.
PROOFS = {
    "top22": {
        "rtl": ["fvs_pkg.sv", "fp_lzc.sv", "fp_add.sv"],
        "mutated": ["fp_lzc.sv", "fp_add.sv"],
        "rename": {"fp_lzc": "fp_lzc_mutant", "fp_add": "fp_add_mutant"},
        "change": ("fp_lzc.sv", "empty[0][node] = ~padded[node];",
                   "empty[0][node] = ~padded[node] ^ (WIDTH == 28 && node == 5);"),
        "miter": "top22_miter.sv",
        "top": "fp_add_miter",
        "depth": 5,
        "prep": ["prep -top fp_add_miter"],
    },
    "tile105": {
        "rtl": ["fvs_pkg.sv", "rcp_sqrt_step.sv", "rcp_sqrt.sv"],
        "mutated": ["rcp_sqrt.sv"],
        "rename": {"rcp_sqrt": "rcp_sqrt_mutant"},
        "change": ("rcp_sqrt.sv", "    if (!rst_n) begin\n      for (int stage", "    if (1'b0) begin\n      for (int stage"),
        "miter": "tile105_miter.sv",
        "top": "rcp_sqrt_miter",
        "depth": 40,
        "prep": ["prep -flatten -top rcp_sqrt_miter", "memory_map", "opt_clean"],
    },
}


def mutant_copy(proof, work):
    names = []
    for name in proof["mutated"]:
        text = (ROOT / "rtl" / name).read_text()
        for old, new in proof["rename"].items():
            text = re.sub(rf"^module {old}\b", f"module {new}", text, flags=re.M)
            text = re.sub(rf"^(\s+){old} #\(", rf"\g<1>{new} #(", text, flags=re.M)
        if proof["change"][0] == name:
            old, new = proof["change"][1:]
            if text.count(old) != 1:
                sys.exit(f"{name}: the mutated line is not found once")
            text = text.replace(old, new)
        mutant = name.replace(".sv", "_mutant.sv")
        (work / mutant).write_text(text)
        names.append(mutant)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("proofs", nargs="*", default=sorted(PROOFS), help="proofs to run")
    parser.add_argument("--build", default="build/formal", help="work folder")
    parser.add_argument("--bad", action="store_true", help="drop the fill or reset guard, so that each proof must fail")
    args = parser.parse_args()

    failed = 0
    for name in args.proofs:
        proof = PROOFS[name]
        work = ROOT / args.build / (name + ("_bad" if args.bad else ""))
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        for file in proof["rtl"]:
            shutil.copy(ROOT / "rtl" / file, work / file)
        mutants = mutant_copy(proof, work)
        miter = (HERE / proof["miter"]).read_text()
        if args.bad:
            miter = miter.replace("filled == 2'd3", "1'b1").replace("RESET_CYCLES = 19", "RESET_CYCLES = 16")
        (work / "miter.sv").write_text(miter)
        sources = proof["rtl"] + mutants + ["miter.sv"]
        script = "\n".join([
            "[options]", "mode prove", f"depth {proof['depth']}", "multiclock off", "",
            "[engines]", "smtbmc z3", "",
            "[script]", f"read_slang {' '.join(sources)} --top {proof['top']}", *proof["prep"], "",
            "[files]", *sources, ""])
        (work / "proof.sby").write_text(script)
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
        status = (work / "proof" / "status").read_text().split()[0] if (work / "proof" / "status").exists() else "ERROR"
        passed = result.returncode == 0 and status == "PASS"
        expected = not passed if args.bad else passed
        print(f"{name}: {status}, exit {result.returncode}" + (" (expected to fail)" if args.bad else ""))
        if not expected:
            failed += 1
            print("\n".join(result.stdout.splitlines()[-10:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
