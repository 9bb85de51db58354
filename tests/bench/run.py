#!/usr/bin/env python3
"""Build the top-level testbench with Verilator and run each of its runs."""

import argparse
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

BENCH_FILES = ["tb/fvs_tb_pkg.sv", "tb/fvs_tb.sv"]
BENCH_TOP = "fvs_tb"
PLUSARGS = [
    "+test=workload",
    "+test=virus",
    "+test=mbist_fault +sram_fault=2:1:37:5",
    "+test=core_reset",
    "+test=link_reset",
    "+test=both_resets",
    "+test=backpressure",
    "+test=boundary_jump",
    "+test=nonphysical +sram_fault=3:0:200:77",
    "+test=partner",
    "+test=uneven",
    "+test=partner_loops",
]
PERIOD_NS = 0.952
SCHEDULE_FILES = ("lane_rom_pkg.sv", "lane_rom.sv", "tile_seq_slots.sv")


def kit_cells():
    """Models of the kit cells that the RTL instantiates (the clock gate and the test-mode selects), which the sign-off brings itself."""
    cells = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "tb", "cells", "*.sv")))
    if cells:
        return cells
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return [os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", name)
            for name in ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v")]


def design_files():
    """RTL and bench sources, from the integration file when there is one."""
    config_path = os.path.join(ROOT, "designs", "fvs_top.json")
    if os.path.exists(config_path):
        with open(config_path) as handle:
            config = json.load(handle)
        bench = config.get("bench") or {}
        clocks = config.get("clocks") or []
        period = clocks[0]["period_ns"] if clocks else PERIOD_NS
        files = config["files"] + [path for path in kit_cells() if path not in config["files"]]
        return (files, bench.get("files") or BENCH_FILES, bench.get("plusargs") or PLUSARGS,
                bench.get("top") or BENCH_TOP, period)
    rtl = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    rtl.sort(key=lambda path: not path.endswith("_pkg.sv"))
    return rtl + ["tb/fakeram_256x128.sv"] + kit_cells(), BENCH_FILES, PLUSARGS, BENCH_TOP, PERIOD_NS


def relocated(path, source):
    """A path under rtl/ or tb/ moved into another source folder, such as a patched copy."""
    if os.path.isabs(path) or path.split("/", 1)[0] not in ("rtl", "tb"):
        return path
    return os.path.join(source, path)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def other_lane_count(files, lanes, out_dir):
    """Schedule files and cases of another lane count in out_dir, and the file list with the schedule swapped in."""
    schedule = os.path.join(out_dir, "schedule")
    cases = os.path.join(out_dir, "cases")
    for command in (["model/schedule.py", "--lanes", str(lanes), "--out", schedule],
                    ["model/make_cases.py", "--lanes", str(lanes), "--out", cases]):
        result = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            return None, None
    swapped = [os.path.join(schedule, os.path.basename(path)) if os.path.basename(path) in SCHEDULE_FILES else path
               for path in files]
    return swapped, cases


def build(files, top, out_dir, defines=()):
    command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", *defines,
               "--top-module", top, "-Mdir", os.path.join(out_dir, "obj"), "-o", top] + files
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(out_dir, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        print("build failed, see %s" % os.path.join(out_dir, "build.log"))
        return None
    print("built in %.1f s" % (time.time() - started))
    return os.path.join(out_dir, "obj", top)


def verdict(lines, returncode):
    """The sign-off's rule: last line BENCH PASS, and no failure, error or assertion before it."""
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    failed = any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines)
    if returncode != 0 or failed or not own or own[-1].strip() != "BENCH PASS":
        reason = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line), None)
        return False, reason or (own[-1] if own else "no output")
    return True, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="runs whose name contains one of these words")
    parser.add_argument("--design", nargs="*", help="design sources in place of the RTL file list")
    parser.add_argument("--cases", help="case folder in place of tests/cases")
    parser.add_argument("--random-start", type=int, metavar="SEED",
                        help="start every variable from random values of this seed")
    parser.add_argument("--lanes", type=int,
                        help="build at this lane count, with its schedule files and cases generated in the output folder")
    parser.add_argument("--run", action="append", metavar="PLUSARGS",
                        help="run these plusargs in place of the sign-off list (repeatable)")
    parser.add_argument("--source", help="folder whose rtl/ and tb/ take the place of the working tree's")
    parser.add_argument("--extra", nargs="*", default=[], help="more sources after the bench's, such as bound checkers")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bench"))
    args = parser.parse_args()

    files, bench_files, plusargs_list, top, period = design_files()
    if args.source:
        source = os.path.abspath(args.source)
        files = [relocated(path, source) for path in files]
        bench_files = [relocated(path, source) for path in bench_files]
    if args.design:
        files = [os.path.abspath(path) for path in args.design]
    if args.run:
        plusargs_list = args.run
    os.makedirs(args.out, exist_ok=True)
    defines = []
    if args.lanes:
        files, cases = other_lane_count(files, args.lanes, os.path.abspath(args.out))
        if files is None:
            print("schedule or cases for %d lanes failed" % args.lanes)
            return 1
        args.cases = args.cases or cases
        defines = ["+define+FVS_LANES=%d" % args.lanes]
    if args.source:
        # the bench of a patched copy may include files of its own folder
        defines.append("+incdir+" + os.path.join(os.path.abspath(args.source), "tb"))
    binary = build(files + bench_files + [os.path.abspath(path) for path in args.extra], top, args.out, defines)
    if binary is None:
        return 1

    passed = 0
    failed = 0
    total = 0.0
    for plusargs in plusargs_list:
        name = run_name(plusargs)
        if args.only and not any(word in name for word in args.only):
            continue
        command = [binary] + plusargs.split()
        if args.cases:
            command.append("+cases=" + os.path.abspath(args.cases))
        if args.random_start is not None:
            command += ["+verilator+rand+reset+2", "+verilator+seed+%d" % args.random_start]
        command.append("+period_ns=%g" % period)
        started = time.time()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        seconds = time.time() - started
        total += seconds
        output = result.stdout + result.stderr
        with open(os.path.join(args.out, name.replace("=", "_").replace(",", "_") + ".log"), "w") as handle:
            handle.write(" ".join(command) + "\n" + output)
        good, reason = verdict(output.splitlines(), result.returncode)
        figures = [line.split(None, 1)[1] for line in output.splitlines() if line.startswith("FIGURE ")]
        print("%-4s %-40s %6.1f s  %s" % ("PASS" if good else "FAIL", name, seconds,
                                          "; ".join(figures) if good else reason))
        if good:
            passed += 1
        else:
            failed += 1
    print("run time %.1f s in all" % total)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
