#!/usr/bin/env python3
"""Runs sign-off's surviving mutants that the tile bench kills, each applied by hand to a copy of the RTL.

Each mutant is the draw's one change, written as a text substitution (runs/mutants_1_1.rst gives the draw's own
notes). The check passes only if the unmutated RTL passes each killing case and every mutant fails its case with
the expected message. It therefore fails on a bench that has lost the case or the checker that kills a mutant.
"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUN = ROOT / "tests" / "tile" / "run.py"

VIRUS_CASE = "tile 24 cells, March test and virus between runs"
FIRST_CASE = "tile 32 cells, split in the middle, host ends"
LATE_CASE = "tile 8 cells, one runner, stage-1 ghost of end 3 late"
BUSY_CASE = "tile 16 cells, slope row written during the speed pass"
DT_CASE = "tile 24 cells, dt after the stages, dt gate"
SPLIT_CASE = "tile 24 cells, stage-2 ghost of end 2 late, split stall"

# name: (file, original text, mutated text, killing case, text of the failure)
MUTANTS = {
    # lane.sv:356, !virus stuck at 1 in the FMA's product negation
    "tile29": ("lane.sv", "unit_fma_negate_product <= issue.fma_negate_product && !virus;",
               "unit_fma_negate_product <= issue.fma_negate_product && 1'b1;", VIRUS_CASE, "virus: lane"),
    # lane.sv:110, bit 1 of virus_frame + 1 stuck at 1
    "top2": ("lane.sv", "virus_frame <= virus ? virus_frame + 5'd1 : 5'd0;",
             "virus_frame <= virus ? (virus_frame + 5'd1) | 5'd2 : 5'd0;", VIRUS_CASE, "virus: lane"),
    # mbist.sv:119, virus stuck at 0 in 'issuing & virus', so the lanes never run the virus
    "tile108": ("mbist.sv", "assign virus_active = issuing & virus;", "assign virus_active = issuing & 1'b0;",
                VIRUS_CASE, "virus: the lanes ran 0 cycles"),
    # tile_seq.sv:128, running || speed_next stuck at 1 in advance_next, so the solver clock runs while idle
    "tile94": ("tile_seq.sv", "assign advance_next = ((running || speed_next) && !lambda_wait_next) || virus_next;",
               "assign advance_next = ((1'b1) && !lambda_wait_next) || virus_next;", FIRST_CASE,
               "while the tile was idle"),
    # tile_seq_sweep.sv:235, bit 2 of the constant 1 inverted in the written_count update of a new stage
    "top94": ("tile_seq_sweep.sv", "            written_count[l] <= 9'd1;", "            written_count[l] <= 9'd5;",
              LATE_CASE, "mismatching rows"),
    # tile_seq_sweep.sv:252, the above row of the planned slope item always ready; ghosts are still waited for
    "top99": ("tile_seq_sweep.sv", "        ready &= side_ready(planned_item[l].above, {stage, parity});",
              "        ready &= !(planned_item[l].above.ghost && end_kind[2*planned_item[l].above.ghost_end +: 2] != 2'd1)"
              " || ghost_valid[planned_item[l].above.ghost_end][stage];",
              LATE_CASE, "mismatching rows"),
    # tile_port.sv:263, request_pending inverted in request_free, so a row write to a busy tile with no request
    # waiting is dropped; the port's own assertion fires, and without it the row stays as it was
    "top91": ("tile_port.sv", "  assign request_free = ~request_pending | host_allowed;",
              "  assign request_free = request_pending | host_allowed;", BUSY_CASE, "row request dropped"),
    # lane_return.sv:30, read_pointer[1] inverted at the register's output: every reader, the increment too, sees the
    # stored pointer with bit 1 inverted, so a result that waits in the return buffer is read from another slot
    "tile12": ("lane_return.sv",
               "      read_pointer <= '0;\n      count <= '0;\n      empty <= 1'b1;\n    end else begin\n"
               "      empty <= count_next == '0;\n      if (push) begin\n        write_pointer <= write_pointer + 1'b1;\n"
               "      end\n      if (pop) begin\n        read_pointer <= read_pointer + 1'b1;",
               "      read_pointer <= POINTER'(2);\n      count <= '0;\n      empty <= 1'b1;\n    end else begin\n"
               "      empty <= count_next == '0;\n      if (push) begin\n        write_pointer <= write_pointer + 1'b1;\n"
               "      end\n      if (pop) begin\n        read_pointer <= (read_pointer + 1'b1) ^ POINTER'(2);",
               DT_CASE, "mismatching rows"),
    # lane_return.sv:42, bit 2 of the value that the pop selects for read_pointer stuck at 1, so the pointer leaves
    # reset for slot 4 and stays in slots 4 to 7
    "tile97": ("lane_return.sv", "      if (pop) begin\n        read_pointer <= read_pointer + 1'b1;\n      end\n",
               "      read_pointer <= (pop ? read_pointer + 1'b1 : read_pointer) | POINTER'(4);\n",
               DT_CASE, "mismatching rows"),
    # clock_gate.sv:15, the test enable at the cell's SE pin stuck at 0 in the gate of register-file entry 1 of lane 0
    "top27": ("lane_regfile.sv", "      .test_enable(test_mode),", "      .test_enable(e == 1 ? 1'b0 : test_mode),",
              FIRST_CASE, "clock gate: tb_tile.dut.g_lane[0].u_lane.u_regfile.g_entry[1].u_gate "),
    # tile_seq_sweep.sv:382 of release 1.4, split_done inverted where a held or idle lane keeps it, so every idle
    # frame of a wait flips it; a wait at the runner split then drops the split's face-only iteration
    "top96": ("tile_seq_sweep.sv", "          record[l] <= '0;\n          item[l] <= '0;\n        end else begin\n",
              "          record[l] <= '0;\n          item[l] <= '0;\n          split_done[l] <= !split_done[l];\n"
              "        end else begin\n", SPLIT_CASE, "mismatching rows"),
}


def run_case(source, case, build):
    build.mkdir(parents=True, exist_ok=True)
    done = subprocess.run([sys.executable, str(RUN), "--rtl", str(source), "--only", case, "--build", str(build)],
                          capture_output=True, text=True)
    (build / "run.log").write_text(done.stdout + done.stderr)
    return done.returncode, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the RTL under test")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "tile_mutants")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    source = args.rtl.resolve()
    build = args.build.resolve()
    if build.exists():
        shutil.rmtree(build)

    jobs = {}
    for case in sorted({m[3] for m in MUTANTS.values()}):
        jobs[("original", case)] = (source, case, build / "original" / re.sub(r"[^0-9a-z]+", "_", case).strip("_"))
    for name, (file, old, new, case, _) in MUTANTS.items():
        copy = build / name / "rtl"
        shutil.copytree(source, copy)
        text = (copy / file).read_text()
        if text.count(old) != 1:
            print("FAIL %s: the draw's change does not apply to %s" % (name, source / file))
            return 1
        (copy / file).write_text(text.replace(old, new))
        jobs[(name, case)] = (copy, case, build / name)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(jobs, pool.map(lambda job: run_case(*job), jobs.values())))

    failures = 0
    for (name, case), (code, text) in results.items():
        passed_case = code == 0 and "PASS " + case in text
        if name == "original":
            ok = passed_case
            verdict = "passes" if ok else "fails"
        else:
            expected = MUTANTS[name][4]
            ok = not passed_case and "FAIL " + case in text and expected in text
            verdict = "killed" if ok else "not killed with '%s'" % expected
        failures += not ok
        print("%s %-8s %-52s %s" % ("PASS" if ok else "FAIL", name, case, verdict))
    print("%d of %d as expected on %s" % (len(results) - failures, len(results), source))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
