#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
RATIO_LIMIT = 1.2
VIRUS_CYCLES = 20000
WINDOW_CYCLE = 4000             # set-up of either run ends before this cycle
PERIOD_PS = 952                 # core_clk, as the bench runs it
# The workload's activity is counted once the solver pipeline is full: an
# iteration takes eight frames (225 cycles at two lanes) from its first read
# to its row write, so from the eighth frame after the first go on, every lane
# has eight iterations in flight, as between the steps of a sustained run.
WORKLOAD_FILL_CYCLES = 8 * 32

# Sustained workload: one step of a tile of 256 cells in two runners of 128,
# host ends outside and wall ends at the split, as in the tile tests.
WORKLOAD_CELLS = 256
WORKLOAD_SPLIT = 128
WORKLOAD_KINDS = (0, 1, 1, 0)
WORKLOAD_SEED = 15


def workload_commands(path):
    sys.path.insert(0, str(ROOT / "tests" / "tile"))
    import run as tile_run
    tile_run.tile_commands(path, WORKLOAD_CELLS, WORKLOAD_SPLIT, WORKLOAD_KINDS, 1, seed=WORKLOAD_SEED)
    lines = path.read_text().splitlines()

    # The window opens at the step's first go and closes when its wave speed
    # is out, after the second stage's done. The rows are checked afterwards,
    # in no time, so that the idle tail stays out of the window.
    first_go = next(index for index, line in enumerate(lines) if line.startswith("go "))
    lines.insert(first_go, "window %d" % WINDOW_CYCLE)
    out = []
    for line in lines:
        if "end" not in out and line.startswith("idle ") and any(earlier.startswith("wave ")
                                                                 for earlier in out[first_go:]):
            out.append("end")
            continue
        out.append(line)
    if "end" not in out:
        raise SystemExit("workload commands: no place for the window's end")
    path.write_text("\n".join(out) + "\n")


def virus_commands(path, workload, cycles):
    """The workload's set-up (configuration, rows and speed pass), then the
    virus, so that the tile holds the state of a configured tile."""
    setup = []
    for line in workload.read_text().splitlines():
        if line.startswith(("ghost ", "dt ", "window ")):
            break
        setup.append(line)
    lines = setup + [
        "reg 9 %08x" % cycles,
        "window %d" % WINDOW_CYCLE,
        "bist 1 0",
        "end",
    ]
    path.write_text("\n".join(lines) + "\n")


# REPORTS

def read_report(path):
    """Standard-cell power of a report written by flow/power/power.tcl, in watts."""
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^power (\w+) ([-+0-9.eE]+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    for key in ("cells", "macros", "activity_pins", "annotated_pins"):
        if key not in figures:
            raise SystemExit("%s: no 'power %s' line" % (path, key))
    return figures


def read_window(path):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^WINDOW cycles (\d+)$", text, re.M)
    passed = "TEST PASS" in text
    return (int(match.group(1)) if match else None), passed


def ratio(args):
    workload = read_report(args.workload)
    virus = read_report(args.virus)
    failures = []
    rows = (("sustained workload", workload, args.workload_log), ("power virus", virus, args.virus_log))
    print("%-20s %12s %12s %10s %10s" % ("run", "cells (mW)", "SRAMs (mW)", "cycles", "annotated"))
    for name, figures, log in rows:
        cycles, passed = read_window(log) if log else (None, True)
        share = figures["annotated_pins"] / max(figures["activity_pins"], 1)
        print("%-20s %12.3f %12.3f %10s %9.1f%%" % (name, 1e3 * figures["cells"], 1e3 * figures["macros"],
                                                   cycles if cycles is not None else "-", 100 * share))
        if not passed:
            failures.append("%s: the bench did not pass (%s)" % (name, log))
        if figures is virus and cycles is not None and cycles < VIRUS_CYCLES:
            failures.append("power virus: a window of %d cycles, under %d" % (cycles, VIRUS_CYCLES))
        if share < args.min_annotated:
            failures.append("%s: activity of %.1f%% of the pins from the simulation, under %.0f%%"
                            % (name, 100 * share, 100 * args.min_annotated))
    value = virus["cells"] / workload["cells"] if workload["cells"] > 0 else 0.0
    print("virus over sustained, standard cells: %.3f (at least %.2f)" % (value, args.limit))
    if value < args.limit:
        failures.append("ratio %.3f under %.2f" % (value, args.limit))
    for failure in failures:
        print("FAIL %s" % failure)
    print("virus ratio: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Power virus against the sustained workload, standard cells only.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("commands", help="write the bench's command files of both runs")
    write.add_argument("--out", type=pathlib.Path, required=True)
    write.add_argument("--virus-cycles", type=int, default=VIRUS_CYCLES)
    check = commands.add_parser("ratio", help="compare the two power reports")
    check.add_argument("--workload", required=True, help="power report of the sustained workload")
    check.add_argument("--virus", required=True, help="power report of the power virus")
    check.add_argument("--workload-log", help="bench log of the sustained workload")
    check.add_argument("--virus-log", help="bench log of the power virus")
    check.add_argument("--limit", type=float, default=RATIO_LIMIT)
    check.add_argument("--min-annotated", type=float, default=0.95,
                       help="share of the pins whose activity must come from the simulation")
    args = parser.parse_args()

    if args.command == "commands":
        args.out.mkdir(parents=True, exist_ok=True)
        workload_commands(args.out / "workload.cmd")
        virus_commands(args.out / "virus.cmd", args.out / "workload.cmd", args.virus_cycles)
        workload_from = WINDOW_CYCLE + WORKLOAD_FILL_CYCLES
        (args.out / "workload.window_ps").write_text("%d\n" % (workload_from * PERIOD_PS))
        (args.out / "virus.window_ps").write_text("%d\n" % (WINDOW_CYCLE * PERIOD_PS))
        print("commands: %s, %s; activity from cycle %d (workload, %d cycles after its first go) and %d (virus)"
              % (args.out / "workload.cmd", args.out / "virus.cmd", workload_from, WORKLOAD_FILL_CYCLES, WINDOW_CYCLE))
        return 0
    return ratio(args)


if __name__ == "__main__":
    sys.exit(main())
