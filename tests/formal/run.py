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

# UNITS CUT FROM A LARGER MODULE
# A unit is the RTL text between two marker comments, with a header that gives its ports. Internal
# registers that the miter's invariants name leave through extra outputs.
WAVE_HEADER = """// Wave-speed maxima of the sequencer, cut from tile_seq.sv.
module tile_seq_wave
  import fvs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic advance,
  input  logic [LANES-1:0] lane_wave_valid,
  input  logic [LANES-1:0] lane_wave_end,
  input  logic [LANES-1:0] lane_wave_parity,
  input  logic [LANES-1:0] lane_wave_stage,
  input  logic [LANES-1:0][31:0] lane_wave_value,
  input  logic speed_done,
  input  logic [31:0] speed_value,
  input  logic speed_start,
  input  logic status_busy,
  output logic wave_valid,
  output logic [31:0] wave,
  output logic [31:0] wave_last,
  output logic [1:0][30:0] maximum,
  output logic [1:0][1:0] ends
);

"""

REQUEST_HEADER = """// SRAM request registers of the tile, cut from fvs_tile.sv.
module tile_sram_request
  import fvs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic bist_active,
  input  logic mbist_valid,
  input  logic [2:0] mbist_write,
  input  logic [7:0] mbist_row,
  input  logic [127:0] mbist_wdata,
  input  logic status_busy,
  input  logic advance_sram,
  input  logic [2:0] solver_valid,
  input  logic [2:0] solver_write,
  input  logic [2:0][7:0] solver_row,
  input  logic [2:0][127:0] solver_wdata,
  input  logic host_req_valid,
  input  logic host_req_write,
  input  logic [1:0] host_req_mem,
  input  logic [7:0] host_req_row,
  input  logic [127:0] host_req_wdata,
  output logic [2:0] enable,
  output logic [2:0] write,
  output logic [2:0][7:0] row,
  output logic [2:0][127:0] wdata,
  output logic [2:0] valid,
  output logic [2:0] solver
);

"""

ENABLE_HEADER = """// Frame counter and solver enable of the sequencer, cut from tile_seq.sv.
module tile_seq_enable
  import fvs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic running,
  input  logic speed_next,
  input  logic lambda_wait,
  input  logic virus_next,
  output logic [4:0] frame_cycle,
  output logic advance,
  output logic advance_sram,
  output logic stall
);

"""

UNITS = {
    "tile_seq_wave.sv": ("tile_seq.sv", "  // WAVE SPEEDS", "  // ASSERTIONS", WAVE_HEADER,
                         "  assign maximum = wave_max;\n  assign ends = wave_ends;\n\nendmodule\n"),
    "tile_seq_enable.sv": ("tile_seq.sv", "  // FRAME AND SOLVER ENABLE", "  // STAGE QUEUE", ENABLE_HEADER,
                           "  assign lambda_wait_next = lambda_wait;\n\nendmodule\n"),
    "tile_sram_request.sv": ("fvs_tile.sv", "  // SRAM ACCESS", "  sram_256x128 u_sram_prim", REQUEST_HEADER,
                             "  assign enable = sram_enable;\n  assign write = request_write_q;\n"
                             "  assign row = request_row_q;\n  assign wdata = request_wdata_q;\n"
                             "  assign valid = request_valid_q;\n  assign solver = request_solver_q;\n\nendmodule\n"),
}

# PROOFS
# Each mutant is a copy of the named RTL files with its modules renamed and
# the draw's one change applied, next to the unmutated RTL in a miter. The
# self-test drops the guard that the proof rests on, so that it must fail.
GUARDS = [("filled == 2'd3", "1'b1"), ("RESET_CYCLES = 19", "RESET_CYCLES = 16")]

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
    "tile101": {
        "rtl": ["fvs_pkg.sv", "tile_seq_wave.sv"],
        "mutated": ["tile_seq_wave.sv"],
        "rename": {"tile_seq_wave": "tile_seq_wave_mutant"},
        "change": ("tile_seq_wave.sv", "        wave_in_parity <= lane_wave_parity[l];",
                   "        wave_in_parity <= 1'b0;"),
        "miter": "tile101_miter.sv",
        "top": "tile_seq_wave_miter",
        "depth": 6,
        "prep": ["prep -flatten -top tile_seq_wave_miter"],
        "guards": [("ISSUE_ORDER = 1'b1", "ISSUE_ORDER = 1'b0")],
        "adapt": [("tile_seq_wave.sv", "speed_start && !status_busy", "SPEED_CLEARS = 1'b0", "SPEED_CLEARS = 1'b1")],
    },
    "tile103": {
        "rtl": ["fvs_pkg.sv", "lane_rom_pkg.sv", "lane_rom.sv", "tile_seq_slots.sv", "tile_seq_enable.sv",
                "tile_sram_request.sv"],
        "mutated": ["tile_sram_request.sv"],
        "rename": {"tile_sram_request": "tile_sram_request_mutant"},
        "change": ("tile_sram_request.sv", "          request_solver_q[m] <= 1'b1;\n        end\n",
                   "          request_solver_q[m] <= 1'b1;\n        end else if (m == 2) begin\n"
                   "          request_solver_q[m] <= !request_solver_q[m];\n        end\n"),
        "miter": "tile103_miter.sv",
        "top": "tile_sram_request_miter",
        "depth": 32,
        # The ROM and the slot table stay logic, since a memory's words would be free state in the induction.
        "read": " --no-proc",
        "prep": ["hierarchy -top tile_sram_request_miter", "proc -norom", "flatten",
                 "prep -top tile_sram_request_miter"],
        "guards": [("SLOT_TABLE = 1'b1", "SLOT_TABLE = 1'b0")],
    },
}


def unit_text(name, rtl):
    source, start, end, header, footer = UNITS[name]
    text = (rtl / source).read_text()
    if text.count(start) != 1 or text.count(end) != 1:
        sys.exit(f"{source}: the markers of {name} are not found once")
    return header + text[text.index(start):text.index(end)] + footer


def mutant_copy(proof, work):
    names = []
    for name in proof["mutated"]:
        text = (work / name).read_text()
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
    parser.add_argument("--rtl", default="rtl", help="RTL folder, the frozen RTL or a patched copy")
    parser.add_argument("--bad", action="store_true",
                        help="drop the guard that each proof rests on, so that it must fail")
    args = parser.parse_args()
    rtl = ROOT / args.rtl

    failed = 0
    for name in args.proofs:
        proof = PROOFS[name]
        work = ROOT / args.build / (name + ("_bad" if args.bad else ""))
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        for file in proof["rtl"]:
            if file in UNITS:
                (work / file).write_text(unit_text(file, rtl))
            else:
                shutil.copy(rtl / file, work / file)
        mutants = mutant_copy(proof, work)
        miter = (HERE / proof["miter"]).read_text()
        # A unit that a later release changed may need the miter's matching setting.
        for file, mark, old, new in proof.get("adapt", []):
            if mark in (work / file).read_text():
                miter = miter.replace(old, new)
        if args.bad:
            guards = [(old, new) for old, new in proof.get("guards", GUARDS) if old in miter]
            if not guards:
                sys.exit(f"{name}: no guard to drop in {proof['miter']}")
            for old, new in guards:
                miter = miter.replace(old, new)
        (work / "miter.sv").write_text(miter)
        sources = proof["rtl"] + mutants + ["miter.sv"]
        script = "\n".join([
            "[options]", "mode prove", f"depth {proof['depth']}", "multiclock off", "",
            "[engines]", "smtbmc z3", "",
            "[script]", f"read_slang {' '.join(sources)} --top {proof['top']}{proof.get('read', '')}",
            *proof["prep"], "",
            "[files]", *sources, ""])
        (work / "proof.sby").write_text(script)
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
        status = (work / "proof" / "status").read_text().split()[0] if (work / "proof" / "status").exists() else "ERROR"
        # A bad copy must fail as a counterexample, not end undecided or in an error.
        if args.bad:
            expected = result.returncode == 2 and status == "FAIL"
        else:
            expected = result.returncode == 0 and status == "PASS"
        print(f"{name}: {status}, exit {result.returncode}" + (" (expected to fail)" if args.bad else ""))
        if not expected:
            failed += 1
            print("\n".join(result.stdout.splitlines()[-10:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
