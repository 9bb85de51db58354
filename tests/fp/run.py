#!/usr/bin/env python3

import argparse
import hashlib
import importlib.util
import re
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))

import reference  # noqa: E402

BENCHES = {
    "fma": "fp_fma",
    "add": "fp_add",
    "shared": "rcp_sqrt",
}

THREADS = 3
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def stamp_of(seed, count):
    digest = hashlib.sha256((HERE / "reference.py").read_bytes())
    digest.update(f"{seed} {count}".encode())
    return digest.hexdigest()


def generate(units, seed, count, out):
    stamp = stamp_of(seed, count)
    stale = []
    for unit in units:
        stamp_file = out / f"{unit}.stamp"
        if not ((out / f"{unit}.hex").exists() and stamp_file.exists() and stamp_file.read_text().strip() == stamp):
            stamp_file.unlink(missing_ok=True)
            stale.append(unit)
    if not stale:
        print("vectors up to date")
        return
    with ProcessPoolExecutor(max_workers=THREADS) as pool:
        jobs = {unit: pool.submit(reference.generate, unit, seed, count, out) for unit in stale}
        for unit, job in jobs.items():
            print(f"{unit}: {job.result()} vectors")
            (out / f"{unit}.stamp").write_text(stamp + "\n")


def build(bench, out):
    folder = out / f"obj_{bench}"
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS),
        "--top-module", f"tb_{bench}",
        "-Mdir", str(folder),
        "-F", str(HERE / f"{bench}.f"),
    ]
    log = out / f"build_{bench}.log"
    with open(log, "w") as file:
        done = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        print(log.read_text())
        raise SystemExit(f"{bench}: build failed, see {log}")
    return folder / f"Vtb_{bench}"


def run(bench, binary, vectors, out):
    log = out / f"run_{bench}.log"
    with open(log, "w") as file:
        done = subprocess.run([str(binary), f"+vectors={vectors}"], cwd=ROOT, stdout=file, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    summary = next((line for line in lines if SUMMARY.match(line)), None)
    for line in lines:
        if line.startswith("vector "):
            print(f"  {line}")
    print(f"{bench}: {summary or 'no summary'} (exit {done.returncode}, log {log})")
    if summary is None:
        return False
    passed, failed = (int(number) for number in SUMMARY.match(summary).groups())
    return done.returncode == 0 and failed == 0 and passed > 0


# MODEL CROSS-CHECK

def read_vectors(path):
    lines = Path(path).read_text().split()
    count = int(lines[0], 16)
    return [int(line, 16) for line in lines[1:count + 1]]


def load_model(path):
    spec = importlib.util.spec_from_file_location("fp32_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def model_answer(model, unit, word):
    """The model's word for one vector; negations and modifiers are sign flips of the operands."""
    mask = 0xFFFFFFFF
    if unit == "fma":
        a = ((word >> 96) & mask) ^ (((word >> 129) & 1) << 31)
        b = (word >> 64) & mask
        c = ((word >> 32) & mask) ^ (((word >> 128) & 1) << 31)
        return model.fma(a, b, c)
    if unit == "add":
        flags = (word >> 96) & 0xFF
        op = flags >> 5
        a = reference.modify((word >> 64) & mask, (flags >> 2) & 1, (flags >> 4) & 1)
        b = reference.modify((word >> 32) & mask, (flags >> 1) & 1, (flags >> 3) & 1)
        if op == reference.ADD_SUM:
            return model.sum(a, b)
        if op == reference.ADD_HALF:
            return model.half(a, b)
        if op == reference.ADD_MIN:
            return model.min(a, b)
        if op == reference.ADD_MAX:
            return model.max(a, b)
        return model.sel((flags & 1) << 31, a, b)
    x, y, gamma = (word >> 96) & mask, (word >> 64) & mask, (word >> 32) & mask
    if (word >> 128) & 1:
        return model.sqrtg(x, gamma)
    return model.div(x, y)


def operation_name(unit, word):
    if unit == "add":
        return ["sum", "half", "min", "max", "sel"][(word >> 101) & 7]
    if unit == "shared":
        return ["div", "sqrtg"][(word >> 128) & 1]
    return "fma"


def cross_check(model_path, units, out, shown=5):
    """Compare the model's answers with the reference's on the generated vectors."""
    model = load_model(model_path)
    agree = True
    for unit in units:
        checked = {}
        differ = {}
        for word in read_vectors(out / f"{unit}.hex"):
            name = operation_name(unit, word)
            got = model_answer(model, unit, word)
            checked[name] = checked.get(name, 0) + 1
            if got != word & 0xFFFFFFFF:
                differ[name] = differ.get(name, 0) + 1
                if differ[name] <= shown:
                    print(f"  {name} {word:x}: model {got:08x}, reference {word & 0xFFFFFFFF:08x}")
        for name in checked:
            print(f"model {name}: {checked[name] - differ.get(name, 0)} agree, {differ.get(name, 0)} differ")
        agree &= not differ
    return agree


def main():
    parser = argparse.ArgumentParser(description="Generate FP unit vectors, build the testbenches with Verilator and run them.")
    parser.add_argument("--seed", type=int, default=20260101)
    parser.add_argument("--count", type=int, default=200000, help="vectors per operation")
    parser.add_argument("--out", default=str(ROOT / "build" / "fp"))
    parser.add_argument("--only", choices=sorted(BENCHES), action="append", help="run this unit alone")
    parser.add_argument("--model", nargs="?", const=str(ROOT / "model" / "fp32.py"),
                        help="also compare the reference with a Python model (default model/fp32.py)")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    units = arguments.only or list(BENCHES)

    generate(units, arguments.seed, arguments.count, out)

    good = True
    if arguments.model:
        good &= cross_check(arguments.model, units, out)

    for unit in units:
        bench = BENCHES[unit]
        binary = build(bench, out)
        good &= run(bench, binary, out / f"{unit}.hex", out)

    print("all passed" if good else "FAILED")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
