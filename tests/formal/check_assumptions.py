#!/usr/bin/env python3
"""Checks in every run of the top-level testbench the surroundings that the proofs of tile mutants 101 and 103 assume."""

import argparse
import importlib.util
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MONITOR = HERE / "assumptions.sv"
BENCH = ROOT / "tests" / "bench" / "run.py"


# The bench and the proofs are loaded from their scripts, which leave no cache in the tree.
sys.dont_write_bytecode = True


def module(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    loaded = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(loaded)
    return loaded


bench = module("bench_run", BENCH)
proofs = module("proof_run", HERE / "run.py")

# The frozen RTL runs with the working tree's bench, the patched copy with its own rtl/ and tb/.
SOURCES = {"frozen": None, "eco": ROOT / "build" / "eco" / "src"}

COUNTS = ["waves", "waves_parity1", "waves_checked", "steps", "steps_closed", "steps_reset", "steps_speed",
          "power_up", "resets", "reset_shortest", "bist_runs", "bist_cycles", "lambda_waits", "speed_passes",
          "speed_cycles", "cons_requests"]

# Each property must have been exercised somewhere in the twelve runs of a source.
REQUIRED = {
    "wave_parity": ["waves_checked", "waves_parity0", "waves_parity1", "steps_closed"],
    "power_up_reset": ["power_up"],
    "reset_length": ["resets"],
    "one_master": ["bist_cycles"],
    "lambda_wait": ["lambda_waits"],
    "speed_active": ["speed_passes"],
    "cons_slot": ["cons_requests"],
}

COUNT_LINE = re.compile(r"^- proof assumptions (\S+): (.*)$", re.M)
VIOLATION = re.compile(r"proof assumption (\w+) violated in (\S+) at ([\d.]+) ns")

# SELF-TEST
# One copy of a source holds every break, each behind its own plusarg, so that one build serves them all. A
# break must make its own check fire in its run; the copy with no break selected must pass the same runs.
FLAG = "  bit assumption_break_{0};\n  initial assumption_break_{0} = $test$plusargs(\"assumption_break={0}\");\n\n"

BREAKS = {
    # the end wave of a cell carries the other parity, in stage 1 while the step is open
    "wave_parity": ("wave_parity", "+test=workload"),
    # the tile's reset register leaves reset in the second cycle after power-up
    "power_up": ("power_up_reset", "+test=workload"),
    # a core reset after the first one reaches the tile as one-cycle pulses
    "reset_pulse": ("reset_length", "+test=core_reset"),
    # a step starts the memory test, which then runs beside the sweep
    "bist_busy": ("one_master", "+test=workload"),
    # the dt gate holds the solver at frame cycle 10, a row without the lambda gate
    "lambda_row": ("lambda_wait", "+test=workload"),
    # the dt gate holds the speed pass, while the tile is not running
    "lambda_idle": ("lambda_wait", "+test=workload"),
    # speed_next falls a cycle before the pass ends
    "speed_early": ("speed_active", "+test=workload"),
    # a cons request rides on every primitive slot, in frame cycles without a cons slot
    "cons_extra": ("cons_slot", "+test=workload"),
}

EDITS = [
    ("rtl/lane.sv", "  lane_desc_t wave_desc;\n", FLAG.format("wave_parity") + "  lane_desc_t wave_desc;\n"),
    ("rtl/lane.sv", "  assign wave_parity = wave_desc.parity;\n",
     "  assign wave_parity = wave_desc.parity ^ (assumption_break_wave_parity && wave_end);\n"),
    ("rtl/fvs_tile.sv", "  // RESET PIPELINE", FLAG.format("power_up") + FLAG.format("reset_pulse") +
     "  logic rst_n_ever = 1'b0;\n\n  // RESET PIPELINE"),
    ("rtl/fvs_tile.sv", "    rst_n <= core_rst_n;\n",
     "    rst_n <= core_rst_n || assumption_break_power_up || (assumption_break_reset_pulse && rst_n_ever && !rst_n);\n"
     "    rst_n_ever <= rst_n_ever || rst_n;\n"),
    ("rtl/fvs_tile.sv", "    end else if (bist_start_q) begin\n",
     "    end else if (bist_start_q || (assumption_break_bist_busy && go_valid)) begin\n"),
    ("rtl/fvs_tile.sv", "  // BIST\n", FLAG.format("bist_busy") + "  // BIST\n"),
    # The tile's own assertion of one master would stop the run first, in the same cycle.
    ("rtl/fvs_tile.sv", "  a_one_master: assert property (@(posedge core_clk) disable iff (!rst_n)\n",
     "  a_one_master: assert property (@(posedge core_clk) disable iff (!rst_n || assumption_break_bist_busy)\n"),
    ("rtl/tile_seq.sv", "  // FRAME AND SOLVER ENABLE", FLAG.format("lambda_row") + FLAG.format("lambda_idle") +
     FLAG.format("cons_extra") + "  // FRAME AND SOLVER ENABLE"),
    ("rtl/tile_seq.sv", "      lambda_wait_next |= lam_request_next[l] && !lambda_valid[lam_parity_next[l]];\n    end\n",
     "      lambda_wait_next |= lam_request_next[l] && !lambda_valid[lam_parity_next[l]];\n    end\n"
     "    lambda_wait_next |= assumption_break_lambda_row && running && frame_cycle == 5'd10;\n"
     "    lambda_wait_next |= assumption_break_lambda_idle && speed_active;\n"),
    ("rtl/tile_seq.sv", "      request_valid[m] = slot[m].valid;\n",
     "      request_valid[m] = slot[m].valid || (assumption_break_cons_extra && m == MEM_CONS && slot[MEM_PRIM].valid);\n"),
    ("rtl/tile_seq_speed.sv", "  assign last_tick", FLAG.format("speed_early") + "  assign last_tick"),
    ("rtl/tile_seq_speed.sv", "  assign active_next = active ? tick != last_tick : start;\n",
     "  assign active_next = active ? tick != last_tick - 10'(assumption_break_speed_early) : start;\n"),
]


def source_rtl(source):
    return (source or ROOT) / "rtl"


def speed_clears(rtl):
    """The tile 101 proof's setting for this RTL: a speed pass on an idle tile that clears the maxima ends a step."""
    for file, mark, _, _ in proofs.PROOFS["tile101"]["adapt"]:
        if mark in proofs.unit_text(file, rtl):
            return True
    return False


def first_stage_after_dt(rtl):
    """Whether the sequencer of this RTL issues a step's first stage only once its dt has gone out. No tile then
    waits at the dt gate in a run of the top, and lambda_wait is left to its surroundings proof."""
    return "boundary_ready & dt_ready" in (Path(rtl) / "step_seq.sv").read_text()


def bench_runs(source, out, runs=None):
    """Builds the bench with the monitor bound, runs it and returns its output; the logs stay in out."""
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    # The bench takes sources only, so the proof's setting comes as a define in a file of its own.
    settings = out / "settings.sv"
    settings.write_text("`define PROOF_SPEED_CLEARS %d\n" % speed_clears(source_rtl(source)))
    command = [sys.executable, str(BENCH), "--out", str(out), "--extra", str(settings), str(MONITOR)]
    if source:
        command += ["--source", str(source)]
    for plusargs in runs or []:
        command += ["--run", plusargs]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "bench.txt").write_text(done.stdout + done.stderr)
    return done.stdout + done.stderr


def add(totals, counts):
    """Counts of tiles or runs added up; the shortest reset is the least of those seen."""
    for key, value in counts.items():
        if key != "reset_shortest":
            totals[key] = totals.get(key, 0) + value
        elif value and (not totals.get(key) or value < totals[key]):
            totals[key] = value
    return totals


def run_result(output, out, plusargs, tiles):
    """Verdict, counts summed over the tiles, and violations of one run."""
    name = bench.run_name(plusargs)
    status = None
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 2 and words[1] == name and words[0] in ("PASS", "FAIL"):
            status = words[0]
    log = out / (name.replace("=", "_").replace(",", "_") + ".log")
    text = log.read_text() if log.exists() else ""
    counts = dict.fromkeys(COUNTS, 0)
    reported = 0
    problems = []
    for tile, fields in COUNT_LINE.findall(text):
        values = dict(field.split("=", 1) for field in fields.split())
        if sorted(values) != sorted(COUNTS):
            problems.append("unreadable counts of %s" % tile)
            continue
        reported += 1
        add(counts, {key: int(values[key]) for key in COUNTS})
    counts["waves_parity0"] = counts["waves"] - counts["waves_parity1"]
    violations = VIOLATION.findall(text)
    if status is None:
        problems.append("did not run" if not text else "no verdict")
    elif status == "FAIL" and not violations:
        problems.append("bench failed")
    if not violations and reported != tiles:
        problems.append("counts of %d tiles, not %d" % (reported, tiles))
    return status, counts, violations, problems


def tile_count(source):
    text = (source_rtl(source) / "fvs_top.sv").read_text()
    found = re.search(r"localparam int TILES = (\d+);", text)
    return int(found.group(1)) if found else 0


def summary(counts):
    shortest = counts["reset_shortest"]
    return ("waves %d (parity 1: %d, checked %d), steps %d (closed %d, reset %d, speed pass %d), power-up %d, "
            "resets %d (shortest %s), BIST %d (%d cycles), lambda waits %d, speed passes %d (%d cycles), "
            "cons requests %d" % (
                counts["waves"], counts["waves_parity1"], counts["waves_checked"], counts["steps"],
                counts["steps_closed"], counts["steps_reset"], counts["steps_speed"], counts["power_up"],
                counts["resets"], shortest if shortest else "-", counts["bist_runs"], counts["bist_cycles"],
                counts["lambda_waits"], counts["speed_passes"], counts["speed_cycles"], counts["cons_requests"]))


def check(name, source, build):
    started = time.time()
    out = build / name
    output = bench_runs(source, out)
    tiles = tile_count(source)
    plusargs_list = bench.design_files()[2]
    passed = 0
    failures = 0
    totals = {}
    if "built in" not in output:
        print("FAIL %-6s the bench did not build, see %s" % (name, out / "build.log"))
        return 0, 1
    for plusargs in plusargs_list:
        status, counts, violations, problems = run_result(output, out, plusargs, tiles)
        fired = ["%s in %s at %s ns" % violation for violation in violations]
        good = status == "PASS" and not fired and not problems
        passed += good
        failures += not good
        print("%s %-6s %-38s %s" % ("PASS" if good else "FAIL", name, bench.run_name(plusargs),
                                    summary(counts) if good else "; ".join(fired + problems)))
        add(totals, counts)
    print("     %-6s %-38s %s" % (name, "all runs", summary(totals)))
    required = dict(REQUIRED)
    if speed_clears(source_rtl(source)):
        required["wave_parity"] = REQUIRED["wave_parity"] + ["steps_speed"]
    if first_stage_after_dt(source_rtl(source)):
        del required["lambda_wait"]
        print("     %-6s lambda_wait not required: a first stage waits for its dt, so no tile waits at the dt gate" % name)
    for check_name, keys in required.items():
        unexercised = [key for key in keys if not totals[key]]
        if unexercised:
            failures += 1
            print("FAIL %-6s %s never exercised (%s is 0)" % (name, check_name, ", ".join(unexercised)))
        else:
            passed += 1
    print("%s %-6s %d runs, speed-pass ending %s, %.0f s" % (
        "PASS" if not failures else "FAIL", name, len(plusargs_list),
        "on" if speed_clears(source_rtl(source)) else "off", time.time() - started))
    return passed, failures


def self_test(name, source, build):
    started = time.time()
    copy = build / ("self_test_" + name)
    if copy.exists():
        shutil.rmtree(copy)
    for folder in ("rtl", "tb"):
        shutil.copytree((source or ROOT) / folder, copy / "src" / folder)
    for file, old, new in EDITS:
        path = copy / "src" / file
        text = path.read_text()
        if text.count(old) != 1:
            print("FAIL %-6s the edit of %s is not found once" % (name, file))
            return 0, 1
        path.write_text(text.replace(old, new))

    controls = sorted({run for _, run in BREAKS.values()})
    runs = controls + ["%s +assumption_break=%s" % (run, brk) for brk, (_, run) in BREAKS.items()]
    output = bench_runs(copy / "src", copy / "bench", runs)
    if "built in" not in output:
        print("FAIL %-6s the broken copy did not build, see %s" % (name, copy / "bench" / "build.log"))
        return 0, 1
    tiles = tile_count(copy / "src")
    passed = 0
    failures = 0
    caught_count = 0
    for plusargs in controls:
        status, _, violations, problems = run_result(output, copy / "bench", plusargs, tiles)
        good = status == "PASS" and not violations and not problems
        passed += good
        failures += not good
        print("%s %-6s %-12s %-20s %s" % ("PASS" if good else "FAIL", name, "no break", bench.run_name(plusargs),
                                          "passes" if good else "; ".join(problems + [v[0] for v in violations])))
    for brk, (expected, run) in BREAKS.items():
        plusargs = "%s +assumption_break=%s" % (run, brk)
        status, _, violations, problems = run_result(output, copy / "bench", plusargs, tiles)
        caught = status == "FAIL" and any(violation[0] == expected for violation in violations)
        passed += caught
        failures += not caught
        caught_count += caught
        if violations:
            how = "%s in %s at %s ns" % violations[0]
        else:
            how = "; ".join(problems) or "nothing fired"
        print("%s %-6s %-12s %-20s %s" % ("PASS" if caught else "FAIL", name, brk, bench.run_name(run),
                                          ("caught: " if caught else "not caught as %s: " % expected) + how))
    print("%s %-6s self-test, %d of %d breaks caught, %.0f s" % (
        "PASS" if not failures else "FAIL", name, caught_count, len(BREAKS),
        time.time() - started))
    return passed, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", action="append", choices=sorted(SOURCES),
                        help="source to check (repeatable), both by default")
    parser.add_argument("--self-test", action="store_true",
                        help="break each assumption in a copy of the source, and require the monitor to fire")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "assumptions")
    args = parser.parse_args()
    build = args.build.resolve()

    passed = 0
    failures = 0
    for name in args.source or ["frozen", "eco"]:
        source = SOURCES[name]
        if source and not (source / "rtl").is_dir():
            print("FAIL %-6s %s is missing" % (name, source))
            failures += 1
            continue
        good, bad = (self_test if args.self_test else check)(name, source, build)
        passed += good
        failures += bad
    print("%d passed, %d failed" % (passed, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
