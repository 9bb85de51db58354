#!/usr/bin/env python3
"""Builds and runs the unit tests of the tile periphery and the shared wrappers."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "periph"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
AO_CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
THREADS = 2

BENCHES = {
    "clock_gate": {
        "top": "clock_gate_tb",
        "files": ["rtl/clock_gate.sv", CELLS, "tests/periph/clock_gate_tb.sv"],
        "runs": [""],
    },
    "sync": {
        "top": "sync_tb",
        "files": ["rtl/sync_bit.sv", "rtl/test_mux.sv", "rtl/reset_sync.sv", AO_CELLS, "tests/periph/sync_tb.sv"],
        "runs": [""],
    },
    "sram": {
        "top": "sram_tb",
        "files": ["rtl/clock_gate.sv", "rtl/sram_256x128.sv", "tb/fakeram_256x128.sv", CELLS,
                  "tests/periph/sram_tb.sv"],
        "runs": ["", "+sram_fault=3:2:40:17", "+sram_fault=2:2:40:17", "+sram_fault=3:0:40:17"],
    },
    "tile_port": {
        "top": "tile_port_tb",
        "files": ["rtl/tile_port.sv", "tests/periph/tile_port_tb.sv"],
        "runs": ["+tile=0", "+tile=3", "+tile=5 +test=protocol"],
    },
    "mbist": {
        "top": "mbist_tb",
        "files": ["rtl/clock_gate.sv", "rtl/sram_256x128.sv", "rtl/mbist.sv", "tb/fakeram_256x128.sv", CELLS,
                  "tests/periph/mbist_tb.sv"],
        "runs": ["+test=march", "+test=virus", "+test=fault +sram_fault=4:1:77:90",
                 "+test=march +sram_fault=3:1:77:90"],
    },
    "mbist_registered": {
        "top": "mbist_tb",
        "parameters": ["LATENCY=2"],
        "files": ["rtl/clock_gate.sv", "rtl/sram_256x128.sv", "rtl/mbist.sv", "tb/fakeram_256x128.sv", CELLS,
                  "tests/periph/mbist_tb.sv"],
        "runs": ["+test=march", "+test=virus", "+test=fault +sram_fault=4:2:0:0",
                 "+test=fault +sram_fault=4:0:255:127"],
    },
}

# The port's assertions must name every request that the protocol run sends against the rules.
ASSERTION_RUN = {
    "bench": "tile_port",
    "plusargs": "+tile=4 +test=protocol +checks +verilator+error+limit+100",
    "messages": [
        "register write ignored while the tile is busy",
        "row request dropped",
        "read request dropped",
        "ghost word dropped",
    ],
}

# Each planted fault must make its bench fail.
PLANTED = [
    ("clock_gate", "rtl/clock_gate.sv", "assign open = enable | reset_active;", "assign open = enable;", ""),
    ("clock_gate", "rtl/clock_gate.sv", ".SE  (test_enable),", ".SE  (1'b0),", ""),
    ("sync", "rtl/reset_sync.sv", ".test_mode (test_mode),", ".test_mode (1'b0),", ""),
    ("sync", "rtl/sync_bit.sv", "assign data_out = sync_q[STAGES-1];", "assign data_out = sync_q[0];", ""),
    ("sram", "rtl/sram_256x128.sv", "assign access = enable & ~reset_active;", "assign access = enable;", ""),
    ("sram", "tb/fakeram_256x128.sv", "memory[addr_in] <= wd_in;", "memory[addr_in] <= wd_in | memory[addr_in];", ""),
    ("sram", "rtl/sram_256x128.sv", ".enable      (access),", ".enable      (1'b1),", ""),
    ("mbist", "rtl/mbist.sv", "assign next_down = (element == 3'd2) | (element == 3'd3);",
     "assign next_down = 1'b0;", "+test=march"),
    ("mbist", "rtl/mbist.sv", "assign data_high = virus ? sram_addr[0] : value;",
     "assign data_high = virus ? 1'b0 : value;", "+test=virus"),
    ("mbist", "rtl/mbist.sv", "fail <= 1'b1;", "fail <= 1'b0;", "+test=fault +sram_fault=4:1:77:90"),
    ("mbist", "rtl/mbist.sv", "mismatch[2] <= |(sram_rdata2 ^ {128{check_value[READ_LATENCY-1]}});",
     "mismatch[2] <= 1'b0;", "+test=fault +sram_fault=4:2:3:3"),
    ("tile_port", "rtl/tile_port.sv", "assign send_slot = (slot + 3'd1) == tile_q;", "assign send_slot = slot == tile_q;",
     "+tile=3"),
    ("tile_port", "rtl/tile_port.sv", "else if (hit & (ghost_word == 2'd2)) begin", "else if (hit & (ghost_word == 2'd1)) begin",
     "+tile=1"),
    ("tile_port", "rtl/tile_port.sv", "assign end_ready = ~queue_count[3];", "assign end_ready = 1'b1;", "+tile=2"),
    ("tile_port", "rtl/tile_port.sv", "assign config_write = register_write & host_allowed;",
     "assign config_write = register_write;", "+tile=2 +test=protocol"),
]


def file_list(name, files, replaced=None):
    """Writes the bench's file list with absolute paths, taking planted copies where given."""
    folder = BUILD / name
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


def build(name, bench, replaced=None):
    folder = BUILD / name
    listing = file_list(name, bench["files"], replaced)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-f", str(listing), "--Mdir", str(folder / "obj"), "-o", "bench"]
    for parameter in bench.get("parameters", []):
        command.append("-G" + parameter)
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"  build of {name} failed, see {log}")
        return None
    return folder / "obj" / "bench"


def run(binary, plusargs, log):
    command = [str(binary)] + shlex.split(plusargs)
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=300)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = "timed out"
        code = -1
    log.write_text(output)
    return code, output


def passed(code, output):
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    return code == 0 and "BENCH FAIL" not in output and bool(lines) and lines[-1].strip() == "BENCH PASS"


def unit_tests(selected):
    results = []
    binaries = {}
    for name, bench in BENCHES.items():
        if selected and name not in selected:
            continue
        binary = build(name, bench)
        binaries[name] = binary
        for index, plusargs in enumerate(bench["runs"]):
            label = f"{name} {plusargs}".strip()
            if binary is None:
                results.append((label, False))
                continue
            code, output = run(binary, plusargs, BUILD / name / f"run{index}.log")
            results.append((label, passed(code, output)))

    if not selected or ASSERTION_RUN["bench"] in selected:
        binary = binaries.get(ASSERTION_RUN["bench"])
        label = f"{ASSERTION_RUN['bench']} assertions {ASSERTION_RUN['plusargs']}"
        if binary is None:
            results.append((label, False))
        else:
            code, output = run(binary, ASSERTION_RUN["plusargs"], BUILD / ASSERTION_RUN["bench"] / "assertions.log")
            missing = [text for text in ASSERTION_RUN["messages"] if text not in output]
            for text in missing:
                print(f"  no assertion message: {text}")
            results.append((label, not missing))
    return results


def planted_faults(selected):
    results = []
    for number, (name, source, old, new, plusargs) in enumerate(PLANTED):
        if selected and name not in selected:
            continue
        bench = BENCHES[name]
        text = (ROOT / source).read_text()
        label = f"planted {number} {name}: {new}"
        if text.count(old) != 1:
            print(f"  planted fault {number} does not match {source}")
            results.append((label, False))
            continue
        folder = BUILD / "planted" / str(number)
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / Path(source).name
        copy.write_text(text.replace(old, new))
        binary = build(f"planted/{number}", bench, {source: copy})
        if binary is None:
            results.append((label, False))
            continue
        runs = [plusargs] if plusargs else bench["runs"]
        caught = False
        for index, arguments in enumerate(runs):
            code, output = run(binary, arguments, folder / f"run{index}.log")
            if not passed(code, output):
                caught = True
                break
        results.append((label, caught))
    return results


def second_simulator(template, selected):
    """Runs every bench without parameters in another simulator, from a command template."""
    results = []
    for name, bench in BENCHES.items():
        if selected and name not in selected:
            continue
        if bench.get("parameters"):
            continue
        listing = file_list(name, bench["files"])
        for index, plusargs in enumerate(bench["runs"]):
            command = template.format(filelist=listing, top=bench["top"], plusargs=plusargs)
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True)
            (BUILD / name / f"second{index}.log").write_text(result.stdout)
            results.append((f"{name} second simulator {plusargs}".strip(), passed(result.returncode, result.stdout)))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", help="benches to run (default: all)")
    parser.add_argument("--planted", action="store_true", help="also check that every planted fault is caught")
    parser.add_argument("--second-simulator", metavar="TEMPLATE",
                        help="command with {filelist}, {top} and {plusargs} that runs a bench in another simulator")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    results = unit_tests(arguments.benches)
    if arguments.planted:
        results += planted_faults(arguments.benches)
    if arguments.second_simulator:
        results += second_simulator(arguments.second_simulator, arguments.benches)

    for label, ok in results:
        print(f"{'PASS' if ok else 'FAIL'} {label}")
    failures = sum(1 for _, ok in results if not ok)
    print(f"{len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
