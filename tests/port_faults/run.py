#!/usr/bin/env python3
"""Run the cases of release 1.1's faults at the top's ports on the faulty and the fixed source, and judge each run.

Exit status: 0 when every fault case shows its fault on the faulty source and passes on the fixed one, and every
control passes on both, 1 when a fault case passes on the faulty source or fails on the fixed one, 2 when a run
could not be judged (no build, no verdict of the testbench, no monitor output, a time-out) or a control fails.
"""

import argparse
import importlib.util
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "port_faults"
WATCH = HERE / "port_watch.sv"


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


steps_write = load(ROOT / "tests" / "steps_write" / "run.py", "steps_write_run")

# A tile's virus lasts VIRUS_CYCLES cycles between its own bist_start and bist_done pins, plus the cycles of its
# port registers and of the BIST's own start and end, 4 in the settled control.
VIRUS_SLACK = 16

WATCH_LINE = re.compile(r"^port watch: cycle (\d+): (.*)$", re.M)
BOUND = re.compile(r"^port watch: bound (\d+) cycles", re.M)
OBSERVE = re.compile(r"^port watch: assertions off", re.M)
START = re.compile(r"^sched_start$")
DONE = re.compile(r"run (\d+): sched_done (\d+) cycles after sched_start")
OVERDUE = re.compile(r"run (\d+): no sched_done within (\d+) cycles")
BIST_SENT = re.compile(r"host BIST packet, immediate (\d+), handed over")
BIST_RESULT = re.compile(r"BIST result (\w+) out")
BIST_LENGTH = re.compile(r"tile (\d): bist_done (\d+) cycles after bist_start")


# JUDGEMENT

def judge(text, bench_line, meta):
    """The properties of one run, each as (state, note) with state holds, FAILS or not reached."""
    events = [(int(cycle), message) for cycle, message in WATCH_LINE.findall(text)]
    failure = steps_write.BENCH_FAIL.search(text)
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

    # every run ends within its bound
    durations = [int(match.group(2)) for match in (DONE.search(message) for _, message in events) if match]
    starts = sum(1 for _, message in events if START.match(message))
    if overdue:
        properties["run bound"] = ("FAILS", "run %s: no sched_done within %s cycles of sched_start" % overdue.groups())
    elif starts > len(durations):
        properties["run bound"] = ("not reached", "%d of %d runs ended before the testbench stopped" % (
            len(durations), starts))
    elif starts:
        properties["run bound"] = ("holds", "%s cycles, bound %d" % (", ".join(map(str, durations)), meta["bound"]))

    # BIST length
    if "bist_bound" in meta:
        sent = [cycle for cycle, message in events if BIST_SENT.search(message)]
        results = [(cycle, BIST_RESULT.search(message).group(1)) for cycle, message in events
                   if BIST_RESULT.search(message)]
        lengths = {}
        for _, message in events:
            match = BIST_LENGTH.search(message)
            if match:
                lengths.setdefault(int(match.group(1)), int(match.group(2)))
        found = []
        if not sent or not results:
            state = "not reached" if assertions or failure else "FAILS"
            properties["BIST"] = (state, "no BIST result" if sent else "no BIST packet")
        else:
            took = results[0][0] - sent[-1]
            if took > meta["bist_bound"]:
                found.append("result %d cycles after the packet, bound %d" % (took, meta["bist_bound"]))
            if "virus_cycles" in meta:
                wanted = meta["virus_cycles"]
                found += ["tile %d ran %d cycles" % (tile, length) for tile, length in sorted(lengths.items())
                          if not wanted <= length <= wanted + VIRUS_SLACK]
            note = "result %s %d cycles after the packet, tiles %s cycles" % (
                results[0][1], took, "/".join(str(lengths[tile]) for tile in sorted(lengths)))
            properties["BIST"] = ("FAILS", "; ".join(found) + " (%s)" % note) if found else ("holds", note)
    return properties


# RUNS

def case_run(label, source, work, root, observe=False):
    meta = steps_write.read_meta(root)
    plusargs = "+test=small +port=%s +port_bound=%d" % (root.name, meta.get("bound", 0))
    plusargs += " +port_observe" if observe else ""
    text, bench_line, seconds = steps_write.bench_run(source, work, root, plusargs, WATCH)
    if text is not None and not BOUND.search(text):
        text, bench_line = None, "the monitor printed nothing"
    return meta, text, bench_line, seconds


def run_case(label, source, work, root):
    """The case with the design's assertions on, and again with them off when one stopped the testbench before the
    output could be compared."""
    meta, text, bench_line, seconds = case_run(label, source, work, root)
    result = {"source": label, "name": root.name, "meta": meta, "seconds": seconds, "judged": text is not None}
    if text is None:
        result["note"] = bench_line
        return result
    result["properties"] = judge(text, bench_line, meta)
    if result["properties"]["output"][0] == "not reached" and result["properties"]["assertions"][0] == "FAILS":
        _, text, bench_line, spent = case_run(label, source, work, root, observe=True)
        result["seconds"] += spent
        if text is None:
            result.update({"judged": False, "note": "with assertions off: " + bench_line})
            return result
        result["observed"] = judge(text, bench_line, meta)
    return result


def phrases(properties):
    return ["%s %s (%s)" % (name, state, note) for name, (state, note) in properties.items()]


def summary(result, shown, passed):
    if not result["judged"]:
        return "UNJUDGED %s %s: %s (%.0f s)" % (result["source"], result["name"], result["note"], result["seconds"])
    text = "; ".join(phrases(result["properties"]))
    if "observed" in result:
        text += "; with assertions off: " + "; ".join(phrases(result["observed"]))
    if result["meta"]["control"]:
        verdict = "CONTROL PASSES" if passed else "CONTROL FAILS"
    elif result["source"] == "faulty":
        verdict = "FAULT SHOWN" if shown else "FAULT NOT SHOWN"
    else:
        verdict = "PASS" if passed else "FAIL"
    return "%s %s %s (fault %s, %.0f s): %s" % (verdict, result["source"], result["name"], result["meta"]["fault"],
                                                 result["seconds"], text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cases", type=Path, default=HERE / "cases", help="folder of case roots")
    parser.add_argument("--only", nargs="*", help="cases whose name contains one of these words")
    parser.add_argument("--jobs", type=int, default=2, help="bench runs at once after the build")
    steps_write.add_source_arguments(parser, ROOT / "build" / "port_faults")
    arguments = parser.parse_args()

    # SOURCES AND CASES
    sources = steps_write.chosen_sources(arguments)
    if sources is None:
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
        print(summary(result, shown, passed))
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
