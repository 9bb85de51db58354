#!/usr/bin/env python3
"""Run the cases of release 1.2's faults after a core reset and in the recovery from an error stop, on the faulty
and the fixed source, and judge each run.

Exit status: 0 when every fault case shows its fault on the faulty source and passes on the fixed one, and every
control passes on both, 1 when a fault case passes on the faulty source or fails on the fixed one, 2 when a run
could not be judged (no build, a testbench without the core reset of a case, no verdict of the testbench, no
monitor output, a case whose timing missed its window, a time-out) or a control fails.
"""

import argparse
import importlib.util
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "restart_faults"
WATCH = HERE / "restart_watch.sv"


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


steps_write = load(ROOT / "tests" / "steps_write" / "run.py", "steps_write_run")
port_faults = load(ROOT / "tests" / "port_faults" / "run.py", "port_faults_run")

WATCH_LINE = re.compile(r"^restart watch: cycle (\d+): (.*)$", re.M)
BOUND = re.compile(r"^restart watch: bound (\d+) cycles", re.M)
OBSERVE = re.compile(r"^restart watch: assertions off", re.M)
START = re.compile(r"^sched_start$")
DONE = re.compile(r"run (\d+): sched_done (\d+) cycles after sched_start")
OVERDUE = re.compile(r"run (\d+): no sched_done within (\d+) cycles, stages issued/done (.*)")
CUT = re.compile(r"core reset cuts run (\d+), (\d+) cycles after sched_start")
IDLE_RESET = re.compile(r"core reset, no run active")
END_STATES = re.compile(r"end states of step (\d+), dt (\w+), out")
SPEED_PINS = re.compile(r"tile \d: SPEED write at the pins")
LATE_RESET = "before the core reset"
EXTENSION = "core_reset_line"


# JUDGEMENT

def window(events, meta):
    """Why the run missed the timing that its case needs, or an empty string."""
    resets = [(cycle, message) for cycle, message in events if CUT.search(message) or IDLE_RESET.search(message)]
    if meta["core_reset_line"] >= 0:
        if len(resets) != 1:
            return "%d core resets inside the case, 1 wanted" % len(resets)
        cycle, message = resets[0]
        if meta["core_reset_cycles"] < 0 and not IDLE_RESET.search(message):
            return "the core reset came during a run"
        if meta["core_reset_cycles"] >= 0:
            if not CUT.search(message):
                return "the core reset came with no run active"
            if any(END_STATES.search(text) and when < cycle for when, text in events):
                return "end states left before the core reset"
    if meta["start_before_speed"]:
        starts = [cycle for cycle, message in events if START.match(message)]
        dones = [cycle for cycle, message in events if DONE.search(message)]
        if len(starts) < 2 or len(dones) < 2:
            return "the second run never ended"
        early = [cycle for cycle, message in events if SPEED_PINS.search(message) and dones[0] < cycle < dones[1]]
        if early:
            return "a SPEED write reached the tile pins at cycle %d, before the second run ended" % early[0]
    return ""


def judge(text, bench_line, meta):
    """The properties of one run, each as (state, note), and why the run can't be judged, if it can't."""
    events = [(int(cycle), message) for cycle, message in WATCH_LINE.findall(text)]
    failure = steps_write.BENCH_FAIL.search(text)
    if failure and LATE_RESET in failure.group(1):
        return None, failure.group(1)
    problem = window(events, meta)
    if problem:
        return None, problem
    assertions = steps_write.ASSERTION.findall(text)
    overdue = next((OVERDUE.search(message) for _, message in events if OVERDUE.search(message)), None)
    properties = {}

    # assertions of the design
    if assertions:
        when, name, message = assertions[0]
        properties["assertions"] = ("FAILS", "%s in %s at %.3f ns" % (message.strip(), name, int(when) / 1000.0))
    elif OBSERVE.search(text):
        properties["assertions"] = ("not reached", "switched off")
    else:
        properties["assertions"] = ("holds", "none fired")

    # output against the model
    if failure:
        properties["output"] = ("FAILS", failure.group(1))
    elif bench_line.startswith("PASS"):
        properties["output"] = ("holds", "equal to the model")
    elif assertions or overdue:
        properties["output"] = ("not reached", "the testbench stopped first")
    else:
        properties["output"] = ("FAILS", bench_line.split(None, 3)[-1])

    # every run that no reset cut ends within its bound
    durations = [int(match.group(2)) for match in (DONE.search(message) for _, message in events) if match]
    starts = sum(1 for _, message in events if START.match(message))
    cuts = sum(1 for _, message in events if CUT.search(message))
    if overdue:
        properties["run bound"] = ("FAILS", "run %s: no sched_done within %s cycles of sched_start, stages "
                                            "issued/done by tile %s" % overdue.groups())
    elif starts > len(durations) + cuts:
        properties["run bound"] = ("not reached", "%d of %d runs ended before the testbench stopped" % (
            len(durations) + cuts, starts))
    else:
        cut = ", %d cut by the reset" % cuts if cuts else ""
        properties["run bound"] = ("holds", "%s cycles%s, bound %d" % (
            ", ".join(map(str, durations)), cut, meta["bound"]))
    return properties, ""


# RUNS

def case_run(source, work, root, observe=False):
    meta = steps_write.read_meta(root)
    plusargs = "+test=small +restart=%s +restart_bound=%d" % (root.name, meta["bound"])
    if meta["core_reset_line"] >= 0:
        plusargs += " +core_reset_line=%d +core_reset_cycles=%d" % (meta["core_reset_line"],
                                                                    meta["core_reset_cycles"])
    plusargs += " +restart_observe" if observe else ""
    text, bench_line, seconds = steps_write.bench_run(source, work, root, plusargs, WATCH)
    if text is not None and not BOUND.search(text):
        text, bench_line = None, "the monitor printed nothing"
    return meta, text, bench_line, seconds


def run_case(label, source, work, root):
    """The case with the design's assertions on, and again with them off when one stopped the testbench before the
    output could be compared."""
    meta, text, bench_line, seconds = case_run(source, work, root)
    result = {"source": label, "name": root.name, "meta": meta, "seconds": seconds, "judged": False}
    if text is None:
        result["note"] = bench_line
        return result
    properties, problem = judge(text, bench_line, meta)
    if properties is None:
        result["note"] = problem
        return result
    result.update({"judged": True, "properties": properties})
    if properties["output"][0] == "not reached" and properties["assertions"][0] == "FAILS":
        _, text, bench_line, spent = case_run(source, work, root, observe=True)
        result["seconds"] += spent
        observed, problem = judge(text, bench_line, meta) if text is not None else (None, bench_line)
        if observed is None:
            result.update({"judged": False, "note": "with assertions off: " + problem})
            return result
        result["observed"] = observed
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cases", type=Path, default=HERE / "cases", help="folder of case roots")
    parser.add_argument("--only", nargs="*", help="cases whose name contains one of these words")
    parser.add_argument("--jobs", type=int, default=2, help="bench runs at once after the build")
    steps_write.add_source_arguments(parser, ROOT / "build" / "restart_faults")
    parser.set_defaults(faulty=ROOT / "build" / "release_1_2" / "src")
    arguments = parser.parse_args()

    # SOURCES AND CASES
    # The core reset inside a case needs the testbench of the working tree, which a copy made before it lacks.
    sources = steps_write.chosen_sources(arguments)
    if sources is None:
        return 2
    for label, folder in sources:
        if EXTENSION not in (folder / "tb" / "fvs_tb.sv").read_text():
            print("the %s source %s has a testbench without +%s, make its copy again" % (label, folder, EXTENSION))
            return 2
    cases = sorted(path for path in arguments.cases.iterdir() if (path / "small" / "in.hex").exists())
    if arguments.only:
        cases = [path for path in cases if any(word in path.name for word in arguments.only)]
    if not cases:
        print("no case to run")
        return 2

    # RUNS
    started = time.time()
    results = steps_write.run_sources(sources, arguments.out, cases, run_case, arguments.jobs)

    # VERDICT
    # A case shows its fault when a property fails with the assertions on or off, and passes when every property
    # holds with them on.
    unjudged = len(cases) * len(sources) - len(results)
    wrong = 0
    controls = 0
    for result in results:
        states = [state for state, _ in result.get("properties", {}).values()]
        states += [state for state, _ in result.get("observed", {}).values()]
        passed = result["judged"] and all(state == "holds" for state in states)
        shown = result["judged"] and "FAILS" in states
        print(port_faults.summary(result, shown, passed))
        if not result["judged"] or not (passed or shown):
            unjudged += 1
        elif result["meta"]["control"]:
            controls += not passed
        elif result["source"] == "faulty":
            wrong += not shown
        else:
            wrong += not passed
    print("%d runs of %d, %d with the wrong outcome, %d controls failed, %d unjudged, %.0f s" % (
        len(results), len(cases) * len(sources), wrong, controls, unjudged, time.time() - started))
    if unjudged or controls:
        return 2
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
