#!/usr/bin/env python3
"""Builds and runs the unit tests of the top's own units."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "top"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
AO_CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
THREADS = 3

WRAPPERS = ["rtl/sync_bit.sv", "rtl/test_mux.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv", CELLS, AO_CELLS]

BENCHES = {
    "link": {
        "top": "link_tb",
        "files": WRAPPERS + ["rtl/async_fifo.sv", "rtl/host_rx.sv", "rtl/host_tx.sv", "rtl/top_tx_arbiter.sv",
                             "tests/top/link_tb.sv"],
        "runs": ["+test=traffic +seed=1", "+test=core_reset +seed=2", "+test=link_reset +seed=3",
                 "+test=both_resets +seed=4", "+test=traffic +seed=5 +stall=60 +loop_stall=90 +gaps=0",
                 "+test=traffic +seed=6 +verilator+rand+reset+2 +verilator+seed+6"],
    },
    "station": {
        "top": "station_tb",
        "files": WRAPPERS + ["rtl/spine_station.sv", "tests/top/station_tb.sv"],
        "runs": ["+verilator+seed+1", "+verilator+seed+2"],
    },
    "cfl": {
        "top": "cfl_tb",
        "files": WRAPPERS + ["rtl/top_speed_key.sv", "rtl/top_srt_step.sv", "rtl/top_srt_divide.sv",
                             "rtl/cfl_reduce.sv", "rtl/spine_station.sv", "tests/top/cfl_tb.sv"],
        "runs": ["+vectors={vectors} +count=3000"],
    },
}

# The run that the second simulator repeats.
SECOND = ("link", "+test=core_reset +seed=2")

# Each planted fault must make at least one run of its bench fail.
PLANTED = [
    ("link", "rtl/host_rx.sv", "discard <= in_packet;", "discard <= 1'b0;"),
    ("link", "rtl/host_tx.sv", "close_pending <= out_packet;", "close_pending <= 1'b0;"),
    ("link", "rtl/top_tx_arbiter.sv", "dropping <= 1'b1;", "dropping <= 1'b0;"),
    ("link", "rtl/host_rx.sv", "ready_q <= committed < (ADDR+2)'(DEPTH);",
     "ready_q <= committed <= (ADDR+2)'(DEPTH);"),
    ("link", "rtl/async_fifo.sv", "assign read_valid = (read_gray != write_gray_sync) & ~read_hold;",
     "assign read_valid = (read_gray != write_gray_sync);"),
    ("station", "rtl/spine_station.sv", "assign lower_over_upper = lower_wave[30:0] >= upper_wave[30:0];",
     "assign lower_over_upper = $signed(lower_wave[30:0]) >= $signed(upper_wave[30:0]);"),
    ("station", "rtl/spine_station.sv", "assign lower_wins = lower_wave_valid & (lower_over_upper | ~upper_wave_valid)",
     "assign lower_wins = (lower_over_upper | ~upper_wave_valid)"),
    ("station", "rtl/spine_station.sv", "| (6'(upper_wave_valid) << (COLUMN + COLUMNS));",
     "| (6'(upper_wave_valid) << COLUMN);"),
    ("cfl", "rtl/top_srt_divide.sv", "8'sd14,  8'sd12};", "8'sd14,  8'sd11};"),
    ("cfl", "rtl/top_srt_divide.sv", "result_exponent = bits[26] ? biased : biased - 10'd1;",
     "result_exponent = biased;"),
    ("cfl", "rtl/top_srt_divide.sv",
     "assign use_low = residual_sum[WIDTH-1] ^ residual_carry[WIDTH-1] ^ carry_in_top;",
     "assign use_low = residual_sum[WIDTH-1] ^ residual_carry[WIDTH-1];"),
    ("cfl", "rtl/cfl_reduce.sv", "speed_word <= (speed_take & speed_key[31]) ? speed_key[30:0] : 31'd0;",
     "speed_word <= 31'd0;"),
    ("cfl", "rtl/cfl_reduce.sv", "assign wave_over_largest = wave >= largest;", "assign wave_over_largest = 1'b1;"),
    ("cfl", "rtl/cfl_reduce.sv", "& (&collected_next) &", "& (&collected) &"),
    ("cfl", "rtl/top_speed_key.sv", "assign nan = (value[30:23] == 8'hff) & (value[22:0] != 23'd0);",
     "assign nan = 1'b0;"),
]


def vectors_file():
    return BUILD / "cfl" / "vectors.hex"


def prepare():
    """Writes the CFL vectors from the reference model."""
    vectors_file().parent.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(ROOT / "tests/top/cfl_vectors.py"), str(vectors_file()), "--count", "3000"]
    return subprocess.run(command, cwd=ROOT).returncode == 0


def arguments_of(plusargs):
    return shlex.split(plusargs.format(vectors=vectors_file()))


def file_list(folder, files, replaced=None):
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    for item in files:
        path = Path(item) if Path(item).is_absolute() else ROOT / item
        if replaced and str(item) in replaced:
            path = replaced[str(item)]
        lines.append(str(path))
    listing = folder / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def build(folder, bench, replaced=None):
    listing = file_list(folder, bench["files"], replaced)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--top-module", bench["top"],
               "-f", str(listing), "--Mdir", str(folder / "obj"), "-o", "bench"]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"  build failed, see {log}")
        return None
    return folder / "obj" / "bench"


def run(command, log):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=600)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = "timed out", -1
    log.write_text(output)
    return code, output


def passed(code, output):
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    return code == 0 and "BENCH FAIL" not in output and bool(lines) and lines[-1].strip() == "BENCH PASS"


def unit_tests(selected):
    results = []
    for name, bench in BENCHES.items():
        if selected and name not in selected:
            continue
        binary = build(BUILD / name, bench)
        for index, plusargs in enumerate(bench["runs"]):
            label = f"{name} {plusargs}"
            if binary is None:
                results.append((label, False))
                continue
            code, output = run([str(binary)] + arguments_of(plusargs), BUILD / name / f"run{index}.log")
            results.append((label, passed(code, output)))
    return results


def second_simulator():
    name, plusargs = SECOND
    folder = BUILD / name
    listing = file_list(folder, BENCHES[name]["files"])
    command = ["poppy", "sim", "-f", str(listing), "--top", BENCHES[name]["top"]] + arguments_of(plusargs)
    code, output = run(command, folder / "poppy.log")
    return [(f"{name} {plusargs} in the second simulator", passed(code, output))]


def planted_faults():
    results = []
    for number, (name, source, old, new) in enumerate(PLANTED):
        bench = BENCHES[name]
        label = f"planted {number} {name}: {new}"
        text = (ROOT / source).read_text()
        if text.count(old) != 1:
            print(f"  planted fault {number} does not match {source}")
            results.append((label, False))
            continue
        folder = BUILD / "planted" / str(number)
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / Path(source).name
        copy.write_text(text.replace(old, new))
        binary = build(folder, bench, {source: copy})
        caught = False
        if binary is not None:
            for index, plusargs in enumerate(bench["runs"]):
                code, output = run([str(binary)] + arguments_of(plusargs), folder / f"run{index}.log")
                if not passed(code, output):
                    caught = True
                    break
        results.append((label, caught))
    return results


def main():
    global BUILD
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", help="benches to run (default: all)")
    parser.add_argument("--build", type=Path, help="folder for the builds and logs (default: build/top)")
    parser.add_argument("--planted", action="store_true", help="also check that every planted fault is caught")
    parser.add_argument("--no-second", action="store_true", help="skip the run in the second simulator")
    arguments = parser.parse_args()

    if arguments.build:
        BUILD = arguments.build if arguments.build.is_absolute() else ROOT / arguments.build
    BUILD.mkdir(parents=True, exist_ok=True)
    results = []
    if not prepare():
        results.append(("CFL vectors from the reference model", False))
    results += unit_tests(arguments.benches)
    if not arguments.no_second and (not arguments.benches or SECOND[0] in arguments.benches):
        results += second_simulator()
    if arguments.planted:
        results += planted_faults()

    for label, ok in results:
        print(f"{'PASS' if ok else 'FAIL'} {label}")
    failures = sum(1 for _, ok in results if not ok)
    print(f"{len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
