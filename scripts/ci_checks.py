#!/usr/bin/env python3
"""Runs the project's checks, side by side where they are independent, and prints one line a check and a summary."""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# LIMITS
# The longest check took 662 s in a clean run (mutants_top); a check that runs
# four times as long has hung, and is stopped and failed. A clean run's build
# folder took 15 GB; a run begins only with about twice that free, since one
# that runs out of space part-way fails on a cascade of unrelated checks.
CHECK_SECONDS = 2700
FREE_GB = 30

# CHECKS
# name, command, whether a failure stops the checks that come after it, and
# the checks that must end first. Independent checks run side by side: the
# unit tests, the sign-off function and mutant runs, and the layouts with the
# checks on them. Checks that write the same build folder stay in one chain.
CHECKS = [
    ("drc_gate_self_test", "make check-drc-gate-self-test", False, []),
    ("schedule", "python3 model/schedule.py --check", False, []),
    ("schedule_files", "make check-schedule-files", False, ["schedule"]),
    ("model_units", "python3 -m unittest discover -s tests/model -q", False, ["schedule_files"]),
    ("sod", "python3 model/check_sod.py", False, ["model_units"]),
    ("mass", "python3 model/check_mass.py", False, ["sod"]),
    ("fp_units", "python3 tests/fp/run.py", False, ["mass"]),
    ("periph_units", "python3 tests/periph/run.py", False, ["fp_units"]),
    ("tile_units", "python3 tests/tile/run.py --no-lane-counts", False, ["periph_units"]),
    ("tile_mutants", "make check-tile-mutants", False, ["tile_units"]),
    ("lanes2", "make check-lanes2", False, ["tile_mutants"]),
    ("lanes3", "make check-lanes3", False, ["lanes2"]),
    ("top_units", "python3 tests/top/run.py", False, ["lanes3"]),
    ("mutant_proofs", "make check-mutant-proofs", False, ["top_units"]),
    ("mutant_proofs_self_test", "make check-mutant-proofs-self-test", False, ["mutant_proofs"]),
    ("proof_assumptions", "make check-proof-assumptions", False, ["mutant_proofs_self_test"]),
    ("proof_assumptions_self_test", "make check-proof-assumptions-self-test", False, ["proof_assumptions"]),
    ("surrounding_proofs", "make check-surrounding-proofs", False, ["mutant_proofs_self_test"]),
    ("surrounding_proofs_self_test", "make check-surrounding-proofs-self-test", False, ["surrounding_proofs"]),
    ("speed_bist_hazard", "make check-speed-bist-hazard", False, ["surrounding_proofs_self_test"]),
    ("steps_write", "make check-steps-write", False, ["speed_bist_hazard"]),
    ("port_faults", "make check-port-faults", False, ["steps_write"]),
    ("step_faults", "make check-step-faults", False, ["port_faults"]),
    ("restart_faults", "make check-restart-faults", False, ["port_faults"]),
    ("meeting_faults", "make check-meeting-faults", False, ["port_faults"]),
    # Sign-off's function and mutant runs of release 1.0, the top's once its flow has written the bump feed points
    # that its configuration includes.
    ("signoff_tile_function", "signoff run signoff/fvs_tile.toml --only lock,design,bench,coverage --out build/ci/tile_function",
     False, []),
    ("mutants_tile", "signoff run signoff/fvs_tile.toml --only bench,mutants -j 6 --out build/ci/tile_mutants", False,
     ["signoff_tile_function"]),
    ("early_tile", "signoff run signoff/fvs_tile.toml --early build/fvs_tile/3_place.def", False, ["mutants_tile", "route_tile"]),
    ("early_top", "signoff run signoff/fvs_top.toml --early build/fvs_top/3_place.def", False, ["early_tile", "route_top"]),
    ("signoff_top_function", "signoff run signoff/fvs_top.toml --only lock,design,bench,coverage --out build/ci/top_function",
     False, ["early_top"]),
    ("mutants_top", "signoff run signoff/fvs_top.toml --only bench,mutants -j 6 --out build/ci/top_mutants", False,
     ["signoff_top_function"]),
    # Both levels of release 1.0.
    ("route_tile", "make route-tile views-tile gds-tile", True, []),
    ("floorplan_tile", "make check-tile-floorplan check-tile-routed", False, ["route_tile"]),
    ("scan_tile", "make check-tile-scan", False, ["floorplan_tile"]),
    ("place_top", "make place-top", True, ["scan_tile"]),
    ("floorplan_top", "make check-top-floorplan", False, ["place_top"]),
    ("route_top", "make route-top gds-top top-power-sources", True, ["floorplan_top"]),
    ("routed_top", "make check-top-routed", False, ["route_top"]),
    # The ECO of release 1.1 on the routed databases, and its configurations on the patched copy, which the tile
    # bench's mutant check builds first.
    ("eco_tile", "make eco-tile", False, ["routed_top", "tile_mutants"]),
    ("signoff_tile_eco_function", "signoff run signoff/fvs_tile_eco.toml --only lock,design,bench --out build/ci/tile_eco_function",
     False, ["eco_tile"]),
    ("eco_top", "make eco-top", False, ["signoff_tile_eco_function"]),
    ("signoff_top_eco_function", "signoff run signoff/fvs_top_eco.toml --only lock,design,bench --out build/ci/top_eco_function",
     False, ["eco_top"]),
    ("eq_tile_eco", "make check-eq-tile-eco", False, ["signoff_top_eco_function"]),
    ("eq_top_eco", "make check-eq-top-eco", False, ["eq_tile_eco"]),
    # Own checks on the layouts of release 1.0, in two chains: netlist simulation, power and the hand-off, and
    # flat timing with equivalence.
    ("scan_shift", "make check-scan-shift", False, ["eq_top_eco"]),
    ("scan_shift_self_test", "make check-scan-shift-self-test", False, ["scan_shift"]),
    ("reset_x", "make check-reset-x", False, ["scan_shift_self_test"]),
    ("reset_x_self_test", "make check-reset-x-self-test", False, ["reset_x"]),
    ("mbist_netlist", "make check-mbist-netlist", False, ["reset_x_self_test"]),
    ("mbist_netlist_self_test", "make check-mbist-netlist-self-test", False, ["mbist_netlist"]),
    ("slvt", "make check-slvt", False, ["mbist_netlist_self_test"]),
    ("virus_ratio", "make check-virus-ratio", False, ["slvt"]),
    ("ir_placements", "make check-ir-placements", False, ["virus_ratio"]),
    ("power_self_test", "make check-power-selftest", False, ["ir_placements"]),
    ("handoff", "make check-handoff", False, ["power_self_test"]),
    ("handoff_self_test", "make check-handoff-self-test", False, ["handoff"]),
    ("flat_timing", "make check-flat-timing", False, ["eq_top_eco"]),
    ("flat_timing_self_test", "make check-flat-timing-selftest", False, ["flat_timing"]),
    ("eq_tile", "make check-eq-tile", False, ["flat_timing_self_test"]),
    ("eq_top", "make check-eq-top", False, ["eq_tile"]),
    ("eq_self_test", "make check-eq-selftest", False, ["eq_top"]),
]


def pending_keys():
    """Own keys listed in signoff/pending: the first word of a row, without a colon."""
    keys = {}
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        keys[words[0]] = words[1] if len(words) > 1 else ""
    return keys


def run_check(name, command, log_dir, limit):
    """Runs one check with its output in its own log; returns its exit code and seconds. A check that outlasts
    the limit is stopped with its whole process group, and its code is None."""
    started = time.time()
    log = log_dir / f"{name}.log"
    with open(log, "w") as out:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            code = None
    return code, time.time() - started


def free_gb(path):
    """Free space, in GB, on the file system that holds path."""
    return shutil.disk_usage(path).free / 1e9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the checks to run, in the order of the list")
    parser.add_argument("--limit", type=float, default=CHECK_SECONDS, help="seconds a check may take")
    parser.add_argument("--free", type=float, default=FREE_GB, help="GB that must be free on the build folder's disk")
    args = parser.parse_args()

    names = [name for name, _, _, _ in CHECKS]
    for name, _, _, after in CHECKS:
        unknown = [other for other in after if other not in names]
        if unknown:
            print(f"check {name} waits for unknown checks {unknown}")
            return 2
    if args.only:
        # Named checks run one after another, in the order of the list, without the checks they wait for.
        selected = []
        for name, command, stops, _ in CHECKS:
            if name in args.only:
                selected.append((name, command, stops, [selected[-1][0]] if selected else []))
    else:
        selected = CHECKS

    listed = pending_keys()
    log_dir = ROOT / "build" / "ci" / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    free = free_gb(log_dir)
    print(f"{free:.0f} GB free on the build folder's disk at the start", flush=True)
    if free < args.free:
        print(f"FAIL disk: {free:.0f} GB free, and a run needs {args.free:.0f}; no check was run", flush=True)
        return 1
    lock = threading.Lock()
    outcome = {}  # name: "pass", "fail" or "stopped"
    waiting = {name: (command, stops, after) for name, command, stops, after in selected}
    running = {}
    counts = {"passed": 0, "failed": 0, "known": 0}
    stopping = set()  # checks whose failure stops the checks after them

    def report(name, code, seconds):
        log = log_dir / f"{name}.log"
        with lock:
            if code is None:
                counts["failed"] += 1
                print(f"FAIL {name} ({seconds:.0f} s), stopped at the limit of {args.limit:.0f} s, "
                      f"log {log.relative_to(ROOT)}", flush=True)
                return
            if code == 0:
                counts["passed"] += 1
                print(f"PASS {name} ({seconds:.0f} s)", flush=True)
                return
            tail = log.read_text(errors="replace").splitlines()[-15:]
            if name in listed:
                counts["known"] += 1
                print(f"MISS {name} ({seconds:.0f} s), listed in signoff/pending: {listed[name]}", flush=True)
            else:
                counts["failed"] += 1
                print(f"FAIL {name} ({seconds:.0f} s), exit {code}, log {log.relative_to(ROOT)}", flush=True)
            for line in tail:
                print(f"    {line}", flush=True)

    def worker(name, command):
        code, seconds = run_check(name, command, log_dir, args.limit)
        report(name, code, seconds)
        with lock:
            outcome[name] = "pass" if code == 0 else "fail"
            running.pop(name)

    while waiting or running:
        with lock:
            for name in list(waiting):
                command, stops, after = waiting[name]
                blocked = [other for other in after if other in waiting or other in running]
                if blocked:
                    continue
                del waiting[name]
                failed_before = [other for other in after
                                 if outcome.get(other) in ("fail", "stopped") and other in stopping]
                if stops:
                    stopping.add(name)
                if failed_before:
                    # A check that can't run fails, and stops what comes after it in the same way.
                    outcome[name] = "stopped"
                    stopping.add(name)
                    counts["failed"] += 1
                    print(f"FAIL {name}, not run: {', '.join(failed_before)} failed before it", flush=True)
                    continue
                thread = threading.Thread(target=worker, args=(name, command))
                running[name] = thread
                thread.start()
        time.sleep(1)

    print(f"{free_gb(log_dir):.0f} GB free on the build folder's disk at the end")
    print(f"{counts['known']} listed misses")
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
