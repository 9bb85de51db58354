#!/usr/bin/env python3
"""Runs the project's checks in order and prints one line a check and a summary."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# CHECKS
# name, command, and whether a failure stops the later checks
CHECKS = [
    ("schedule", "python3 model/schedule.py --check", False),
    ("schedule_files", "make check-schedule-files", False),
    ("model_units", "python3 -m unittest discover -s tests/model -q", False),
    ("sod", "python3 model/check_sod.py", False),
    ("mass", "python3 model/check_mass.py", False),
    ("fp_units", "python3 tests/fp/run.py", False),
    ("periph_units", "python3 tests/periph/run.py", False),
    ("tile_units", "python3 tests/tile/run.py --no-lane-counts", False),
    ("tile_mutants", "make check-tile-mutants", False),
    ("lanes2", "make check-lanes2", False),
    ("lanes3", "make check-lanes3", False),
    ("top_units", "python3 tests/top/run.py", False),
    ("mutant_proofs", "make check-mutant-proofs", False),
    ("mutant_proofs_self_test", "make check-mutant-proofs-self-test", False),
    ("signoff_tile_function", "signoff run signoff/fvs_tile.toml --only lock,design,bench,coverage --out build/ci/tile_function", False),
    # Mutants once the bench passes: the tile's draw here, the top's after its flow.
    ("mutants_tile", "signoff run signoff/fvs_tile.toml --only bench,mutants -j 8 --out build/ci/tile_mutants", False),
    ("route_tile", "make route-tile views-tile gds-tile", True),
    ("floorplan_tile", "make check-tile-floorplan check-tile-routed", False),
    ("scan_tile", "make check-tile-scan", False),
    ("early_tile", "signoff run signoff/fvs_tile.toml --early build/fvs_tile/3_place.def", False),
    ("place_top", "make place-top", True),
    ("floorplan_top", "make check-top-floorplan", False),
    ("route_top", "make route-top gds-top top-power-sources", True),
    # The top's configuration includes the bump feed points that its flow writes.
    ("early_top", "signoff run signoff/fvs_top.toml --early build/fvs_top/3_place.def", False),
    ("signoff_top_function", "signoff run signoff/fvs_top.toml --only lock,design,bench,coverage --out build/ci/top_function", False),
    ("mutants_top", "signoff run signoff/fvs_top.toml --only bench,mutants -j 8 --out build/ci/top_mutants", False),
    ("routed_top", "make check-top-routed", False),
    # The ECO of release 1.1 on the routed databases, and its configurations on the patched copy.
    ("eco_tile", "make eco-tile", False),
    ("signoff_tile_eco_function", "signoff run signoff/fvs_tile_eco.toml --only lock,design,bench --out build/ci/tile_eco_function", False),
    ("eco_top", "make eco-top", False),
    ("signoff_top_eco_function", "signoff run signoff/fvs_top_eco.toml --only lock,design,bench --out build/ci/top_eco_function", False),
    ("eq_tile_eco", "make check-eq-tile-eco", False),
    ("eq_top_eco", "make check-eq-top-eco", False),
    ("scan_shift", "make check-scan-shift", False),
    ("scan_shift_self_test", "make check-scan-shift-self-test", False),
    ("reset_x", "make check-reset-x", False),
    ("reset_x_self_test", "make check-reset-x-self-test", False),
    ("mbist_netlist", "make check-mbist-netlist", False),
    ("mbist_netlist_self_test", "make check-mbist-netlist-self-test", False),
    ("slvt", "make check-slvt", False),
    ("virus_ratio", "make check-virus-ratio", False),
    ("ir_placements", "make check-ir-placements", False),
    ("power_self_test", "make check-power-selftest", False),
    ("flat_timing", "make check-flat-timing", False),
    ("flat_timing_self_test", "make check-flat-timing-selftest", False),
    ("eq_tile", "make check-eq-tile", False),
    ("eq_top", "make check-eq-top", False),
    ("eq_self_test", "make check-eq-selftest", False),
    ("handoff", "make check-handoff", False),
    ("handoff_self_test", "make check-handoff-self-test", False),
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the checks to run")
    args = parser.parse_args()

    listed = pending_keys()
    log_dir = ROOT / "build" / "ci" / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    passed = failed = known = 0
    for name, command, stops in CHECKS:
        if args.only and name not in args.only:
            continue
        started = time.time()
        log = log_dir / f"{name}.log"
        with open(log, "w") as out:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        seconds = time.time() - started
        if result.returncode == 0:
            passed += 1
            print(f"PASS {name} ({seconds:.0f} s)")
            continue
        tail = log.read_text(errors="replace").splitlines()[-15:]
        if name in listed:
            known += 1
            print(f"MISS {name} ({seconds:.0f} s), listed in signoff/pending: {listed[name]}")
        else:
            failed += 1
            print(f"FAIL {name} ({seconds:.0f} s), exit {result.returncode}, log {log.relative_to(ROOT)}")
        for line in tail:
            print(f"    {line}")
        if stops:
            break
    print(f"{known} listed misses")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
