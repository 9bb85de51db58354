#!/usr/bin/env python3
"""Proves the surroundings that the proofs of tile mutants 101 and 103 assume, on the RTL that produces them."""

import argparse
import importlib.util
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent / "surroundings"

# The mutant proofs' runner cuts the wave unit, whose text tells whether a speed pass ends an open step.
sys.dont_write_bytecode = True
_spec = importlib.util.spec_from_file_location("proof_run", Path(__file__).resolve().parent / "run.py")
proof_run = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(proof_run)

PACKAGES = ["fvs_pkg.sv", "lane_rom_pkg.sv", "tile_seq_pkg.sv"]
SEQUENCER = PACKAGES + ["lane_rom.sv", "tile_seq_slots.sv", "tile_seq_speed.sv", "tile_seq_sweep.sv", "tile_seq.sv"]
TOP = PACKAGES + ["sync_bit.sv", "reset_sync.sv", "test_mux.sv", "clock_gate.sv", "async_fifo.sv", "host_rx.sv",
       "host_tx.sv", "pkt_decode.sv", "top_regs.sv", "bist_ctrl.sv", "top_speed_key.sv", "bnd_buffer.sv",
       "ghost_xchg.sv", "top_srt_step.sv", "top_srt_divide.sv", "cfl_reduce.sv", "step_seq.sv", "top_bus_arbiter.sv",
       "top_tx_arbiter.sv", "spine_station.sv", "fvs_top.sv"]

# UNITS
# A unit keeps a module's header and the sections of its body between the marker comments given, and stands in
# for the whole module under its own name.
TILE_RESET = ("  // RESET PIPELINE", "  // Scan chains")
TILE_DECLARATIONS = ("  // PORT AND REGISTERS", "  // The sequencer holds one word")
TILE_PORT = ("  // The sequencer holds one word", "  // BIST\n")
BIST_REGISTER = "  always_ff @(posedge core_clk) begin\n    if (!rst_n) begin\n      bist_active <= 1'b0;"
BIST_DECLARATIONS = ("  // BIST\n", BIST_REGISTER)
TILE_BIST = (BIST_REGISTER, "  // SEQUENCER")
VIRUS_REGISTER = "  always_ff @(posedge core_clk) begin\n    if (!rst_n) begin\n      virus <= 1'b0;"
TILE_VIRUS = (VIRUS_REGISTER, "  // SEQUENCER")
TILE_SEQUENCER = ("  // SEQUENCER", "  // SOLVER CLOCK")
TILE_LANES = ("  // SOLVER CLOCK", "  // SHARED UNIT")

UNITS = {
    "fvs_tile_reset.sv": ("fvs_tile.sv", [TILE_RESET]),
    # sequencer and lanes; the port, BIST, shared unit, slope unit and SRAMs leave their signals free
    "fvs_tile_core.sv": ("fvs_tile.sv", [TILE_RESET, TILE_DECLARATIONS, BIST_DECLARATIONS, TILE_SEQUENCER,
                                         TILE_LANES]),
    # port, sequencer and lanes
    "fvs_tile_solver.sv": ("fvs_tile.sv", [TILE_RESET, TILE_DECLARATIONS, TILE_PORT, BIST_DECLARATIONS, TILE_VIRUS,
                                           TILE_SEQUENCER, TILE_LANES]),
    # port, BIST and sequencer
    "fvs_tile_control.sv": ("fvs_tile.sv", [TILE_RESET, TILE_DECLARATIONS, TILE_PORT, BIST_DECLARATIONS, TILE_BIST,
                                            TILE_SEQUENCER]),
    # port, memory-test register and controller
    "fvs_tile_bist.sv": ("fvs_tile.sv", [TILE_RESET, TILE_DECLARATIONS, TILE_PORT, BIST_DECLARATIONS, TILE_BIST]),
    # ports only, every output free
    "fvs_tile_free.sv": ("fvs_tile.sv", []),
    "host_rx_free.sv": ("host_rx.sv", []),
    "host_tx_free.sv": ("host_tx.sv", []),
    "top_tx_arbiter_free.sv": ("top_tx_arbiter.sv", []),
    "top_regs_free.sv": ("top_regs.sv", []),
    "bnd_buffer_free.sv": ("bnd_buffer.sv", []),
    "cfl_reduce_free.sv": ("cfl_reduce.sv", []),
}

# SKELETONS
# A skeleton keeps a module's header, the sections between the marker comments given and the lines that begin as
# given, each found once, with the named signals declared and left free. The ghost exchange keeps only the kind of
# its bus words. The run sequencer keeps its start, stage issue and state machine, and leaves free the stage counts,
# dt count, errors, step completion, end states and error report that only hold a stage back or end a run.
SEQUENCER_HEAD = ("  localparam logic [3:0] TYPE_ERROR", "  // INPUT REGISTERS")
SEQUENCER_INPUTS = ("  // INPUT REGISTERS", "  // START\n")
SEQUENCER_START = ("  // START\n", "  // STAGE COUNTS")
SEQUENCER_ISSUE = ("  // STAGE ISSUE", "  // STEP COMPLETION")
SEQUENCER_STATES = ("  // STATE MACHINE", "\nendmodule")

SKELETONS = {
    "ghost_xchg_bus.sv": ("ghost_xchg.sv", [], ["  localparam logic [1:0] BUS_GHOST ", "  assign bus_addr = "],
                          ["logic [4:0] current;", "logic [4:0] current_end;", "logic [3:0] current_stage;",
                           "logic [1:0] word_index;"]),
    "step_seq_issue.sv": ("step_seq.sv", [SEQUENCER_HEAD, SEQUENCER_INPUTS, SEQUENCER_START, SEQUENCER_ISSUE,
                                          SEQUENCER_STATES], ["  assign counting = "],
                          ["logic [16:0] goes;", "logic advance;", "logic counting;", "logic stop_now;",
                           "logic [16:0] stop_step;", "logic [16:0] clean_steps;", "logic [16:0] dt_count;"]),
}


def skeleton_text(name, rtl):
    source, sections, starts, declarations = SKELETONS[name]
    text = (rtl / source).read_text()
    header = text[:text.index("\n);\n") + 4]
    body = []
    for start, end in sections:
        if text.count(start) != 1 or text.count(end) != 1:
            raise ValueError(f"{source}: the markers of {name} are not found once")
        body.append(text[text.index(start):text.index(end)])
    lines = [line for line in text.splitlines() if any(line.startswith(start) for start in starts)]
    if len(lines) != len(starts):
        raise ValueError(f"{source}: the lines of {name} are not found once")
    return header + "\n" + "".join(f"  {declaration}\n" for declaration in declarations) + "".join(body) + \
        "".join(f"{line}\n" for line in lines) + "endmodule\n"


# Kit cells: the project's model of the AO22, and the clock gate of cells.sv.
CELLS = "AO22x1_ASAP7_75t_R.v"

# SOLVER CLOCK
# A lane runs on the gated solver clock, which has an edge at exactly those core_clk edges that follow a cycle
# with advance or reset_active high (clock_gate.sv, test_mode low). Without a second clock the lane's registers
# take core_clk with that enable.
SOLVER_EDGE = ("always_ff @(posedge clk) begin", "always_ff @(posedge core_clk) if (advance || reset_active) begin")

# PROOFS
# Every proof reads the named RTL files as they stand in the source, with the edits given, and its own wrapper
# from surroundings/. Each break is one small edit of a copy, of the RTL or of the wrapper, that must give a
# counterexample to the assertion named by its last field, within the proof's bad_depth cycles from power-up.
# A break also takes the proof's bad_edits, which switch off an invariant that only the induction needs.
SOLVER = SEQUENCER + ["clock_gate.sv", "lane.sv"]

# RUN CONTROL OF THE TOP
# The top proofs keep the reset path, the decoder, the run sequencer, the BIST control, the bus arbiter and the
# stations. The host link, the registers, the boundary buffer, the reduction, the output arbiter and the tiles
# leave every output free, and the ghost exchange every output but the kind of its bus words.
RUN_CONTROL = PACKAGES + ["sync_bit.sv", "reset_sync.sv", "test_mux.sv", "pkt_decode.sv", "bist_ctrl.sv",
               "step_seq.sv", "top_bus_arbiter.sv", "spine_station.sv", "host_rx_free.sv", "host_tx_free.sv",
               "top_tx_arbiter_free.sv", "top_regs_free.sv", "bnd_buffer_free.sv", "cfl_reduce_free.sv",
               "ghost_xchg_bus.sv", "fvs_tile_free.sv", "fvs_top.sv"]
STAGE_ISSUE = [("step_seq_issue.sv" if file == "step_seq.sv" else file) for file in RUN_CONTROL]

PROOFS = {
    "wave_parity": {
        "fact": "wave_parity",
        "rtl": SOLVER + ["tile_port.sv", "fvs_tile_solver.sv"],
        "edits": [("lane.sv", *SOLVER_EDGE)],
        "wrapper": ["cells.sv", "datapath.sv", "wave_parity.sv"],
        "speed_clears": [("wave_parity.sv", "parameter bit SPEED_CLEARS = 1'b0", "parameter bit SPEED_CLEARS = 1'b1")],
        "top": "wave_parity_proof",
        "engine": "smtbmc z3",
        "depth": 4,
        "bad_depth": 200,
        "breaks": {
            # the end wave of a cell carries the other parity
            "wave_flip": ("lane.sv", "  assign wave_parity = wave_desc.parity;\n",
                          "  assign wave_parity = wave_desc.parity ^ wave_end;\n", "assert (wave_parity == open_parity)"),
            # a new stage starts before the last iteration of the one before
            "stage_early": ("tile_seq_sweep.sv", "      if (start && (!active || ending)) begin\n",
                            "      if (start) begin\n", "assert (order[11].ok)"),
        },
    },
    "reset": {
        "fact": "power_up_reset, reset_length",
        "rtl": TOP + ["fvs_tile_reset.sv"],
        "cells": True,
        "wrapper": ["cells.sv", "reset.sv"],
        "top": "reset_proof",
        "engine": "smtbmc z3",
        "depth": 30,
        "bad_depth": 60,
        "breaks": {
            # the tile's reset register lets go every other cycle, so a reset reaches the tile as pulses
            "reset_pulse": ("fvs_tile_reset.sv", "    rst_n <= core_rst_n;\n", "    rst_n <= core_rst_n || !rst_n;\n",
                            "assert (!tile_rst_n[t])"),
            # the power-up reset is claimed a cycle before it reaches the tiles
            "reset_early": ("reset.sv", "parameter int DELAY = 7 ", "parameter int DELAY = 6 ", "assert (!tile_rst_n[t])"),
            # a reset is claimed to last a cycle longer than the pin's minimum
            "reset_long": ("reset.sv", "assert (low >= 6'(PIN_LOW))", "assert (low > 6'(PIN_LOW))", "assert (low > "),
        },
    },
    "speed_active": {
        "fact": "speed_active",
        "rtl": ["fvs_pkg.sv", "tile_seq_speed.sv"],
        "wrapper": ["speed_active.sv"],
        "top": "speed_active_proof",
        "engine": "smtbmc z3",
        "depth": 2,
        "breaks": {
            # the pass ends a cycle after speed_next falls
            "speed_early": ("tile_seq_speed.sv", "  assign active_next = active ? tick != last_tick : start;\n",
                            "  assign active_next = active ? tick != last_tick - 10'd1 : start;\n",
                            "assert (speed_active == speed_model)"),
        },
    },
    "one_master": {
        "fact": "one_master",
        "rtl": SEQUENCER + ["tile_port.sv", "mbist.sv", "fvs_tile_control.sv"],
        "wrapper": ["one_master.sv"],
        "top": "one_master_proof",
        "engine": "abc pdr",
        "depth": 20,
        "breaks": {
            # a step starts the memory test, which then runs beside the sweep
            "bist_busy": ("fvs_tile_control.sv", "    end else if (bist_start_q) begin\n",
                          "    end else if (bist_start_q || go_valid) begin\n",
                          "assert (!(bist_active && (running || speed_model)))"),
            # the port takes a SPEED write while BIST runs
            "bist_speed": ("fvs_tile_control.sv", "  assign host_allowed = !status_busy && !bist_active;\n",
                           "  assign host_allowed = !status_busy;\n", "assert (!(bist_active && (running || speed_model)))"),
            # the virus pattern outlasts the memory test by a cycle, into the step that the top may then start
            "virus_late": ("mbist.sv", "  assign virus_active = issuing & virus;\n",
                           "  assign virus_active = (issuing | done) & virus;\n", "assert (!(virus && status_busy))"),
        },
    },
    "lambda_wait": {
        "fact": "lambda_wait",
        "rtl": SOLVER + ["fvs_tile_core.sv"],
        "edits": [("lane.sv", *SOLVER_EDGE)],
        "wrapper": ["cells.sv", "datapath.sv", "lambda_wait.sv"],
        "top": "lambda_wait_proof",
        "engine": "smtbmc z3",
        "depth": 3,
        "breaks": {
            # the dt gate holds the solver at frame cycle 10, a row without the lambda gate
            "lambda_row": ("tile_seq.sv", "      lambda_wait_next |= lam_request_next[l] && !lambda_valid[lam_parity_next[l]];\n    end\n",
                           "      lambda_wait_next |= lam_request_next[l] && !lambda_valid[lam_parity_next[l]];\n    end\n"
                           "    lambda_wait_next |= running && frame_cycle == 5'd10;\n",
                           "assert (running && running_before && gate_row != '0)"),
            # the dt gate holds the speed pass, while the tile is not running
            "lambda_idle": ("tile_seq.sv", "      lambda_wait_next |= lam_request_next[l] && !lambda_valid[lam_parity_next[l]];\n    end\n",
                            "      lambda_wait_next |= lam_request_next[l] && !lambda_valid[lam_parity_next[l]];\n    end\n"
                            "    lambda_wait_next |= speed_active;\n",
                            "assert (running && running_before && gate_row != '0)"),
            # a lane holds its lambda request through the virus pattern, with no cell in flight
            "lambda_virus": ("lane.sv", "  assign lam_request_next = advance ? lam_ahead : lam_request;\n",
                             "  assign lam_request_next = advance ? lam_ahead : lam_request || virus;\n",
                             "assert (running && running_before && gate_row != '0)"),
        },
    },
    "cons_slot": {
        "fact": "cons_slot",
        "rtl": SEQUENCER,
        "wrapper": ["cons_slot.sv"],
        "top": "cons_slot_proof",
        "engine": "smtbmc z3",
        "depth": 2,
        "breaks": {
            # a cons request rides on every primitive slot
            "cons_extra": ("tile_seq.sv", "      request_valid[m] = slot[m].valid;\n",
                           "      request_valid[m] = slot[m].valid || (m == MEM_CONS && slot[MEM_PRIM].valid);\n",
                           "assert (cons_slot)"),
        },
    },
    "top_speed_gap": {
        "fact": "top_speed_gap",
        "rtl": RUN_CONTROL,
        "cells": True,
        "free_early": True,
        "wrapper": ["cells.sv", "top_pins.sv", "top_speed_gap.sv"],
        "top": "top_speed_gap_proof",
        "engine": "abc pdr",
        "depth": 20,
        "breaks": {
            # tile register writes no longer wait for the end of a run, so a host SPEED write meets the run's stages
            "write_in_run": ("pkt_decode.sv", "          else if (tile_operation & tile_hold) begin\n",
                             "          else if (tile_operation & tile_hold & (head_type != TYPE_REG_WRITE)) begin\n",
                             "assert (!(speed_start && go_valid))"),
        },
    },
    "top_order": {
        "fact": "top_order",
        "rtl": STAGE_ISSUE,
        "cells": True,
        "free_early": True,
        "wrapper": ["cells.sv", "top_pins.sv", "top_order.sv"],
        "bad_edits": [("top_order.sv", "parameter bit INVARIANT = 1'b1", "parameter bit INVARIANT = 1'b0")],
        "top": "top_order_proof",
        "engine": "smtbmc yices",
        "depth": 16,
        "bad_depth": 60,
        "breaks": {
            # a run goes on counting stages from where the run before stopped
            "run_carry": ("step_seq_issue.sv", "      goes <= 17'd0;\n", "      goes <= rst_n ? goes : 17'd0;\n",
                          "assert (step_stage == due)"),
            # the sequencer leaves its SPEED write without waiting for the bus, so a run can start without it
            "speed_skip": ("step_seq_issue.sv", "          else if (speed_grant) begin\n            state <= SPEED_WAIT;\n",
                           "          else begin\n            state <= SPEED_WAIT;\n", "assert (step_stage == due)"),
        },
    },
    "top_bist": {
        "fact": "top_bist",
        "rtl": RUN_CONTROL,
        "cells": True,
        "free_early": True,
        "wrapper": ["cells.sv", "top_pins.sv", "top_bist.sv"],
        "top": "top_bist_proof",
        "engine": "abc pdr",
        "depth": 20,
        "breaks": {
            # the controller ends a test once the first tile has finished
            "bist_first": ("bist_ctrl.sv", "  assign result_valid = busy & (&finished);\n",
                           "  assign result_valid = busy & (|finished);\n", "assert (!bist_open)"),
        },
    },
    "top_bist_speed": {
        "fact": "top_bist_speed",
        "rtl": RUN_CONTROL,
        "cells": True,
        "free_early": True,
        "wrapper": ["cells.sv", "top_pins.sv", "top_bist.sv"],
        "edits": [("top_bist.sv", "parameter int RULE = 0,", "parameter int RULE = 1,"),
                  ("top_bist.sv", "parameter int DONE_MODEL = 0 ", "parameter int DONE_MODEL = 1 ")],
        "top": "top_bist_proof",
        "engine": "abc pdr",
        "depth": 20,
        "bad_depth": 60,
        "breaks": {
            # the top waits for the speed passes of the tiles of column 0 only
            "speed_hold_one": ("fvs_top.sv", "  assign tile_hold = ((run_active | run_start) & ~run_window) | bist_busy | (|host_speed);\n",
                               "  assign tile_hold = ((run_active | run_start) & ~run_window) | bist_busy | host_speed[0];\n",
                               "assert (!speed_write && speed_writes == '0)"),
        },
        # On the frozen RTL a BIST packet right behind a SPEED write packet starts the test in the cycle in which
        # the write reaches the tiles of column 2, and a run of no steps can end as soon as the tiles report their
        # speed passes. The patched copy holds the BIST packet until the tiles have reported the passes.
        "open": "assert (!speed_write && speed_writes == '0)",
        "fixed_by": ("fvs_top.sv", "host_speed"),
        # On the patched copy PDR was undecided after 30 minutes, so the rule is checked to this depth from power-up
        # and stays open.
        "fixed_bounded": 60,
        "timeout": 1500,
    },
    "top_bist_stages": {
        "fact": "top_bist_stages",
        "rtl": RUN_CONTROL,
        "cells": True,
        "free_early": True,
        "wrapper": ["cells.sv", "top_pins.sv", "top_bist.sv"],
        "edits": [("top_bist.sv", "parameter int RULE = 0,", "parameter int RULE = 2,")],
        "top": "top_bist_proof",
        "engine": "abc pdr",
        "depth": 20,
        "bad_depth": 60,
        "breaks": {},
        # With the tiles' step_done free a run can end in the cycle in which it issues a stage, which then reaches
        # the far columns after bist_start. The tiles' count of finished stages is not proved.
        "open": "assert (!step_go",
    },
    "tile_bist_done": {
        "fact": "tile_bist_done",
        "rtl": PACKAGES + ["tile_port.sv", "mbist.sv", "fvs_tile_bist.sv"],
        "free_early": True,
        "wrapper": ["top_tile_bist.sv"],
        "top": "tile_bist_done_proof",
        "engine": "abc pdr",
        "depth": 20,
        "breaks": {
            # the controller's end is decoded without its running flag, so an idle controller reports a test done
            "done_idle": ("mbist.sv", "      if (running & ~issuing & (check_pending == '0) & ~compare_valid) begin\n",
                          "      if (~issuing & (check_pending == '0) & ~compare_valid) begin\n", "assert (bist_open)"),
        },
    },
}

TIMEOUT = 600


def strip_assertions(text):
    """The RTL's own assertions are dropped, since they are not facts of these proofs and the reader takes no SVA."""
    out = []
    position = 0
    pattern = re.compile(r"^[ \t]*(\w+:[ \t]*)?assert([ \t]+property)?[ \t]*\(", re.M)
    while True:
        found = pattern.search(text, position)
        if not found:
            out.append(text[position:])
            return "".join(out)
        out.append(text[position:found.start()])
        index = closing(text, found.end() - 1)
        tail = re.match(r"\s*else\s+\$\w+\s*\(", text[index:])
        if tail:
            index = closing(text, index + tail.end() - 1)
        index = text.index(";", index) + 1
        if text[index:index + 1] == "\n":
            index += 1
        position = index


def closing(text, start):
    """Index after the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses in an assertion")


def unit_text(name, rtl):
    source, sections = UNITS[name]
    text = (rtl / source).read_text()
    header = text[:text.index("\n);\n") + 4]
    body = []
    for start, end in sections:
        if text.count(start) != 1 or text.count(end) != 1:
            raise ValueError(f"{source}: the markers of {name} are not found once")
        body.append(text[text.index(start):text.index(end)])
    return header + "\n" + "".join(body) + "endmodule\n"


def cells_folder(rtl):
    """The cell models of the testbench next to the RTL folder, or of the working tree."""
    folder = rtl.parent / "tb" / "cells"
    return folder if (folder / CELLS).exists() else ROOT / "tb" / "cells"


def speed_clears(rtl):
    """From release 1.1 a speed pass that starts on an idle tile also ends an open step."""
    for file, mark, _, _ in proof_run.PROOFS["tile101"]["adapt"]:
        if mark in proof_run.unit_text(file, rtl):
            return True
    return False


def edit(text, old, new, where):
    if old not in text:
        raise ValueError(f"{where}: the text to edit is not found")
    return text.replace(old, new)


def prepare(name, proof, rtl, work, brk):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    edits = list(proof.get("edits", []))
    if speed_clears(rtl):
        edits += proof.get("speed_clears", [])
    if brk:
        edits += proof.get("bad_edits", [])
        edits.append(proof["breaks"][brk][:3])
    files = []
    for file in proof["rtl"]:
        if file in UNITS:
            text = unit_text(file, rtl)
        elif file in SKELETONS:
            text = skeleton_text(file, rtl)
        else:
            text = (rtl / file).read_text()
        text = strip_assertions(text)
        for target, old, new in edits:
            if target == file:
                text = edit(text, old, new, f"{name}: {file}")
        (work / file).write_text(text)
        files.append(file)
    if proof.get("cells"):
        shutil.copy(cells_folder(rtl) / CELLS, work / CELLS)
        files.append(CELLS)
    for file in proof["wrapper"]:
        text = (HERE / file).read_text()
        for target, old, new in edits:
            if target == file:
                text = edit(text, old, new, f"{name}: {file}")
        (work / file).write_text(text)
        files.append(file)
    top = proof["top"]
    # A break runs the proof's own engine, or for k-induction a bounded check from power-up, which finds the
    # counterexamples of a hundred cycles and more that a step's frames need.
    # An open rule is searched for its counterexample the same way.
    mode = "prove"
    depth = proof["depth"]
    engine = proof["engine"]
    if (brk and engine.startswith("smtbmc")) or (not brk and "open" in proof):
        mode = "bmc"
        depth = proof.get("bad_depth", 20)
        engine = "abc bmc3"
    elif not brk and "bounded" in proof:
        mode = "bmc"
        depth = proof["bounded"]
        engine = "abc bmc3"
    script = "\n".join([
        "[options]", f"mode {mode}", f"depth {depth}", "multiclock off", f"timeout {proof.get('timeout', TIMEOUT)}", "",
        "[engines]", engine, "",
        # The release 1.1 step_seq.sv uses a signal above its declaration, which the simulator takes.
        "[script]", f"read_slang {' '.join(files)} --top {top} --no-proc --allow-use-before-declare",
        f"hierarchy -top {top}", "proc -norom", "flatten",
        # A cut block's outputs are made free before the first optimization, which would otherwise fold their
        # undefined values into constants.
        *(["setundef -undriven -anyseq"] if proof.get("free_early") else []),
        f"prep -top {top}",
        # Undriven nets, and the undefined bits of a part-select out of range, are free in every cycle.
        "techmap t:$shiftx", "setundef -undriven -anyseq", "opt_clean",
        *proof.get("prep", []), "",
        "[files]", *files, ""])
    (work / "proof.sby").write_text(script)


def effective(proof, rtl):
    """The proof as it stands for this source: an open rule that the source fixes is a proof like the others, and
    a break that edits what the source lacks is left out."""
    mark = proof.get("fixed_by")
    fixed = bool(mark) and mark[1] in (rtl / mark[0]).read_text()
    proof = dict(proof)
    if fixed:
        proof.pop("open", None)
        if "fixed_bounded" in proof:
            proof["bounded"] = proof["fixed_bounded"]
    elif mark:
        proof["breaks"] = {name: brk for name, brk in proof["breaks"].items() if brk[1] in (rtl / brk[0]).read_text()}
    return proof


def run(name, proof, rtl, build, brk):
    proof = effective(proof, rtl)
    work = build / (name if not brk else f"{name}_bad_{brk}")
    try:
        prepare(name, proof, rtl, work, brk)
    except (OSError, ValueError) as problem:
        return name, brk, False, "ERROR", None, 0.0, str(problem)
    started = time.time()
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
    seconds = time.time() - started
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if brk:
        good = result.returncode == 2 and status == "FAIL" and proof["breaks"][brk][3] in failed_lines(work, result.stdout)
    elif "open" in proof:
        good = result.returncode == 2 and status == "FAIL" and proof["open"] in failed_lines(work, result.stdout)
    else:
        good = result.returncode == 0 and status == "PASS"
    return name, brk, good, status, result.returncode, seconds, result.stdout


def failed_lines(work, output):
    """Source lines of the assertions that a counterexample breaks."""
    lines = []
    for file, line in re.findall(r"failed assertion \S+ at (\S+?):(\d+)\.", output):
        path = work / file
        if path.exists():
            lines.append(path.read_text().splitlines()[int(line) - 1])
    return "\n".join(lines)


def describe(proof):
    if "open" in proof:
        return "open, its counterexample must stand"
    if "bounded" in proof:
        return f"open, no counterexample within {proof['bounded']} cycles of power-up, not proved"
    if proof["engine"].startswith("abc pdr"):
        return "unbounded, pdr"
    return f"unbounded, k-induction depth {proof['depth']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proofs", nargs="*", default=list(PROOFS), help="proofs to run")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, the frozen RTL or a patched copy")
    parser.add_argument("--build", default="build/surroundings", help="work folder")
    parser.add_argument("--bad", action="store_true", help="break each property in a copy, so that it must fail")
    parser.add_argument("--jobs", type=int, default=3, help="proofs at once, each with up to two solvers")
    parser.add_argument("--keep", action="store_true", help="keep the work folders of passing runs")
    args = parser.parse_args()
    rtl = (ROOT / args.rtl).resolve()
    build = (ROOT / args.build).resolve()
    if not rtl.is_dir():
        print(f"FAIL {args.rtl} is missing")
        return 1

    jobs = []
    for name in args.proofs:
        if name not in PROOFS:
            sys.exit(f"unknown proof {name}")
        for brk in (effective(PROOFS[name], rtl)["breaks"] if args.bad else [None]):
            jobs.append((name, PROOFS[name], rtl, build, brk))

    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(*job), jobs))

    # An open rule is listed as a miss while its known counterexample stands. A search that finds none, or
    # finds another, fails the run, so that the list is kept up to date.
    failed = 0
    missed = 0
    for name, brk, good, status, code, seconds, stdout in results:
        proof = effective(PROOFS[name], rtl)
        what = f"break {brk}, must fail" if brk else describe(proof)
        open_rule = not brk and ("open" in proof or "bounded" in proof)
        verdict = (("BOUNDED" if "bounded" in proof else "MISS") if open_rule else "PASS") if good else "FAIL"
        missed += good and open_rule
        print(f"{verdict} {proof['fact']:<29} {args.rtl}: {status} ({what}), {seconds:.0f} s")
        if not good:
            failed += 1
            print("\n".join("    " + line for line in stdout.splitlines()[-12:]))
        elif not args.keep:
            shutil.rmtree(build / (name if not brk else f"{name}_bad_{brk}"), ignore_errors=True)
    if missed:
        print(f"{missed} open, each with its counterexample or only bounded")
    print(f"{len(results) - failed - missed} passed, {failed} failed, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
