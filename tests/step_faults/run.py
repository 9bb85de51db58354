#!/usr/bin/env python3
"""Run the step, stall and output fault cases on the faulty and on the fixed source, and judge every run.

Exit status: 0 when every case shows its fault on the faulty source and passes on the fixed one, 1 when a case
passes on the faulty source or fails on the fixed one, 2 when a run could not be judged (no build, a time-out, an
unparsed log, or a control that fails on the faulty source).
"""

import argparse
import importlib.util
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "step_faults"

# The steps_write runner's log readers, loaded by path since this file has the same name.
_spec = importlib.util.spec_from_file_location("steps_write_run", ROOT / "tests" / "steps_write" / "run.py")
steps_write = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(steps_write)
ASSERTION, BENCH_FAIL = steps_write.ASSERTION, steps_write.BENCH_FAIL
compare, describe, log_name = steps_write.compare, steps_write.describe, steps_write.log_name
read_packets, received_packets = steps_write.read_packets, steps_write.received_packets

BENCH = ROOT / "tests" / "bench" / "run.py"
WATCHES = [HERE / "stall_watch.sv", HERE / "output_watch.sv"]
TIMEOUT = 1800

STATUS_LINE = re.compile(r"partner_wrap step (\d+): (\d+) cycles, stall cycles of tiles 0 to 5:((?: \d+){6})")
STALL_LINE = re.compile(r"stall watch: \S*g_tile\[(\d)\]\S*: step (\d+): (\d+) idle frames, (\d+) gate cycles")
OUTPUT_START = re.compile(r"output watch: checking from link cycle")
OUTPUT_LOAD = re.compile(r"output watch: link cycle \d+ \(([\d.]+) ns\): LOAD WITHOUT A WORD \d+ of \d+ changes, "
                         r"host_out_data (\w+)")


def read_meta(path):
    meta = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("=")
        meta[key] = int(value) if value.lstrip("-").isdigit() else value
    return meta


# RUNS

def bench_run(source, out, root, name, test, lanes, watch_output=False):
    plusargs = "+test=%s +step_fault=%s +trace" % (test, name)
    if watch_output:
        plusargs += " +output_watch"
    command = [sys.executable, str(BENCH), "--source", str(source), "--out", str(out), "--cases", str(root),
               "--run", plusargs, "--extra"] + [str(path) for path in WATCHES]
    if lanes != 1:
        command += ["--lanes", str(lanes)]
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
        output = result.stdout
        problem = (result.stdout[-1500:] + result.stderr[-1500:]).strip()
    except subprocess.TimeoutExpired:
        output = ""
        problem = "timed out after %d s" % TIMEOUT
    seconds = time.time() - started
    bench_line = next((line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))), "")
    log = out / log_name(plusargs)
    if not bench_line or not log.exists():
        return None, problem, seconds
    return log.read_text(errors="replace"), bench_line, seconds


def stop_reason(text, bench_line):
    """The first assertion, else the testbench's failure, else its verdict line."""
    assertion = ASSERTION.search(text)
    if assertion:
        return "assertion %s fired at %.3f ns" % (assertion.group(2), int(assertion.group(1)) / 1000.0)
    failure = BENCH_FAIL.search(text)
    if failure:
        return "BENCH FAIL: %s (at %s ns)" % (failure.group(1), failure.group(2))
    return bench_line.split(None, 2)[-1]


def packets_against_model(text, expected):
    """For each expected packet, None when it was not received, else its time and first difference."""
    received = received_packets(text)
    if received and received[0][1][0][1] >> 112 == 0xAE00:
        received = received[1:]
    results, _ = compare(expected, received)
    return results


# JUDGEMENT
# Each judge gives (state, note) with state "pass", "fault" (the fault is shown) or "other" (a failure that is not
# the fault's), or None with a note when the log cannot be judged.

def name_of(packet):
    if packet[0][1] >> 124 == 12:
        return "error packet %03x" % (packet[0][1] & 0xFFFFFFFF)
    return describe(packet)


def judge_model(text, bench_line, meta, expected):
    """Faults 4 and 5: every packet against the model, and which ones differ."""
    if bench_line.startswith("PASS"):
        return "pass", "every packet equals the model's"
    results = packets_against_model(text, expected)

    def equal(index):
        return results[index] is not None and not results[index][1]

    def state(index):
        if results[index] is None:
            return "not received"
        return "equal" if equal(index) else "differs (%s)" % results[index][1]

    kinds = [packet[0][1] >> 124 for packet in expected]
    states = [index for index, kind in enumerate(kinds) if kind == 8]
    error = [index for index, kind in enumerate(kinds) if kind == 12]
    count = [index for index, packet in enumerate(expected) if describe(packet) == "STEP_COUNT read"]
    rows = [index for index, kind in enumerate(kinds) if kind == 9 and results[index] and results[index][1]]
    notes = ["%s %s" % (name_of(expected[index]), state(index)) for index in states + error + count + rows[:1]]
    notes.append(stop_reason(text, bench_line))
    if meta["fault"] == 4:
        shown = all(equal(index) for index in states + error) and bool(rows)
    else:
        shown = not all(equal(index) for index in states + count)
    return ("fault" if shown else "other"), "; ".join(notes)


def judge_lanes(text, bench_line, meta, expected):
    """Fault 8: the run ends with the model's packets, and neither hangs nor fires the ghost-gate assertion."""
    if bench_line.startswith("PASS"):
        return "pass", "every packet equals the model's, no assertion"
    reason = stop_reason(text, bench_line)
    hang = "no progress" in reason or "watchdog" in reason
    return ("fault" if hang or "a_ghost_gate" in reason else "other"), reason


def judge_stalls(text, bench_line, meta, expected):
    """Fault 9: STATUS[31:8] of every tile after the last step against 32 times its idle frames, plus its dt-gate
    cycles."""
    last = meta["steps"] - 1
    reads = {int(step): [int(value) for value in values.split()] for step, _, values in STATUS_LINE.findall(text)}
    every = {(int(tile), int(step)): (int(frames), int(gate)) for tile, step, frames, gate in STALL_LINE.findall(text)}
    counts = {tile: every[(tile, last)] for tile in range(6) if (tile, last) in every}
    if last not in reads or len(counts) != 6:
        if bench_line.startswith("FAIL"):
            return "other", "no STATUS read after step %d: %s" % (last, stop_reason(text, bench_line))
        return None, "no STATUS read or idle-frame count of step %d in the log" % last
    notes = []
    wrong = 0
    for tile in range(6):
        frames, gate = counts[tile]
        wanted = 32 * frames + gate
        if reads[last][tile] != wanted:
            wrong += 1
        notes.append("tile %d %d for %d (%d idle frames, %d gate cycles)" % (tile, reads[last][tile], wanted,
                                                                             frames, gate))
    summary = "STATUS[31:8] of step %d: %s" % (last, ", ".join(notes))

    # The reads of the earlier steps are taken while the next step runs, and are only reported.
    earlier = [(tile, step) for step in range(last) for tile in range(6) if step in reads and (tile, step) in every]
    differ = sum(1 for tile, step in earlier
                 if reads[step][tile] != 32 * every[(tile, step)][0] + every[(tile, step)][1])
    summary += "; earlier steps, read during the next one: %d of %d differ" % (differ, len(earlier))
    if wrong:
        return "fault", summary
    if bench_line.startswith("FAIL"):
        return "other", summary + "; " + stop_reason(text, bench_line)
    return "pass", summary


def judge_output(text, bench_line, meta, expected):
    """Fault 13: no change of the output data register without a FIFO word or a closing beat."""
    if not OUTPUT_START.search(text):
        return None, "the output watch did not start"
    without = OUTPUT_LOAD.findall(text)
    if without:
        when, data = without[0]
        return "fault", "%d changes of host_out_data without a word, the first at %s ns (%s)" % (len(without),
                                                                                              when, data)
    if bench_line.startswith("FAIL"):
        return "other", "no change without a word; " + stop_reason(text, bench_line)
    return "pass", "no change of host_out_data without a word"


JUDGES = {4: judge_model, 5: judge_model, 8: judge_lanes, 9: judge_stalls, 13: judge_output}


def run_case(source, out, case):
    text, bench_line, seconds = bench_run(source, out, case["root"], case["name"], case["test"], case["lanes"],
                                         case["fault"] == 13)
    result = dict(case, seconds=seconds)
    if text is None:
        result.update(state=None, note=bench_line or "no testbench verdict")
        return result
    state, note = JUDGES[case["fault"]](text, bench_line, case["meta"], case["expected"])
    result.update(state=state, note=note)
    return result


# CASES

def load_cases(folder, only):
    cases = []
    for root in sorted(path for path in folder.iterdir() if path.is_dir()):
        inner = [path for path in root.iterdir() if (path / "meta.txt").exists()]
        if len(inner) != 1 or (only and not any(word in root.name for word in only)):
            continue
        meta = read_meta(inner[0] / "meta.txt")
        for index, test in enumerate(str(meta["test"]).split(",")):
            cases.append({"name": root.name if index == 0 else "%s_%s" % (root.name, test),
                          "root": root, "test": test, "lanes": meta["lanes"], "fault": meta["fault"],
                          "control": bool(meta.get("control", 0)), "meta": meta,
                          "expected": read_packets(inner[0] / "out.hex")})
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--faulty", type=Path, default=ROOT / "build" / "release_1_1" / "src",
                        help="source with the faults (release 1.1)")
    parser.add_argument("--fixed", type=Path, default=ROOT / "build" / "eco" / "src", help="source with the fixes")
    parser.add_argument("--faulty-only", action="store_true", help="run only the faulty source")
    parser.add_argument("--cases", type=Path, default=HERE / "cases", help="folder of case roots")
    parser.add_argument("--only", nargs="*", help="cases whose name contains one of these words")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "step_faults", help="work folder")
    arguments = parser.parse_args()

    sources = {"faulty": arguments.faulty.resolve()}
    if not arguments.faulty_only:
        sources["fixed"] = arguments.fixed.resolve()
    for label, source in sources.items():
        if not (source / "rtl").is_dir() or not (source / "tb").is_dir():
            print("UNJUDGED: the %s source %s has no rtl/ and tb/" % (label, source))
            return 2
    cases = load_cases(arguments.cases, arguments.only)
    if not cases:
        print("no case to run")
        return 2

    # RUNS
    # Builds go one at a time, each through the first run of its lane count; the runs after it find the build in
    # place and go two at a time.
    started = time.time()
    results = []
    for label, source in sources.items():
        for lanes in sorted({case["lanes"] for case in cases}):
            group = [case for case in cases if case["lanes"] == lanes]
            out = arguments.out / label / ("lanes%d" % lanes)
            out.mkdir(parents=True, exist_ok=True)
            first = run_case(source, out, group[0])
            done = [first]
            if first["state"] is not None:
                with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                    done += list(pool.map(lambda case: run_case(source, out, case), group[1:]))
            else:
                done += [dict(case, state=None, seconds=0.0, note="not run, the first run of its build failed")
                         for case in group[1:]]
            for result in done:
                result["source"] = label
                report(result)
            results += done

    # VERDICT
    unjudged = sum(1 for result in results if result["state"] is None
                   or (result["control"] and result["source"] == "faulty" and result["state"] != "pass"))
    wrong = sum(1 for result in results if result["state"] is not None and (
        (result["source"] == "faulty" and not result["control"] and result["state"] != "fault")
        or (result["source"] == "fixed" and result["state"] != "pass")))
    print("%d runs, %d with the wrong outcome, %d unjudged, %.0f s" % (len(results), wrong, unjudged,
                                                                   time.time() - started))
    if unjudged:
        return 2
    return 1 if wrong else 0


def report(result):
    label = "%s %s (fault %d%s)" % (result["source"], result["name"], result["fault"],
                                    ", control" if result["control"] else "")
    if result["state"] is None:
        word = "UNJUDGED"
    elif result["source"] == "faulty" and not result["control"]:
        word = {"fault": "FAULT SHOWN", "pass": "FAULT NOT SHOWN", "other": "FAILS OTHERWISE"}[result["state"]]
    else:
        word = "PASS" if result["state"] == "pass" else "FAIL"
    print("%s %s: %s (%.0f s)" % (word, label, result["note"], result["seconds"]), flush=True)


if __name__ == "__main__":
    sys.exit(main())
