#!/usr/bin/env python3
"""Run the cases of a host STEPS write during a run on release 1.1 and on the fixed copy, and judge each run.

Exit status: 0 when every case with a short write shows the fault on the faulty source and passes on the fixed one,
and the control passes on both, 1 when a case passes on the faulty source or fails on the fixed one, 2 when a run
could not be judged (no build, a crash, a time-out, or a STEPS write that missed its step) or the control fails.
"""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "steps_write"
BENCH = ROOT / "tests" / "bench" / "run.py"
WATCH = HERE / "steps_watch.sv"
FAULTY = ROOT / "build" / "release_1_1" / "src"
FIXED = ROOT / "build" / "eco" / "src"
TIMEOUT = 1800

WATCH_LINE = re.compile(r"steps watch: cycle (\d+) \(([\d.]+) ns\): (.*)")
START = re.compile(r"sched_start, STEPS (\d+)")
BEGIN = re.compile(r"run (\d+) begins")
WRITE = re.compile(r"STEPS write (\d+), run (\d+) active, STEP_COUNT (\d+), stages issued (\d+), finished (\d+)")
DONE = re.compile(r"run (\d+): sched_done (\d+) cycles after sched_start, STEP_COUNT (\d+), STEPS (\d+), "
                  r"stages issued (\d+), finished (\d+), busy tiles (\S+)")
OVERDUE = re.compile(r"run (\d+): no sched_done within (\d+) cycles, STEP_COUNT (\d+), STEPS (\d+), "
                     r"stages issued (\d+), finished (\d+), busy tiles (\S+)")
SPEED = re.compile(r"host SPEED write, busy tiles (\S+)")
IDLE = re.compile(r"tile (\d): busy 0, (\d+) cycles after sched_done")
IGNORED = re.compile(r"tile (\d): REGISTER WRITE IGNORED, address (\w+)")
OUT_BEAT = re.compile(r"^([\d.]+) out (\d)_([0-9a-f]{32})$", re.M)
BENCH_FAIL = re.compile(r"BENCH FAIL: (.*) \(at ([\d.]+) ns\)")
ASSERTION = re.compile(r"\[(\d+)\] %Error: [\w./]+:\d+: Assertion failed in (?:fvs_tb\.dut\.)?([\w.\[\]]+): (.*)")

TOP_NAMES = {0x00: "ID", 0x01: "STATUS", 0x02: "STEPS", 0x05: "STEP_COUNT"}
MEMORIES = ("prim", "slope", "cons")


def log_name(plusargs):
    """The log file that tests/bench/run.py writes for these plusargs."""
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    return name.replace("=", "_").replace(",", "_") + ".log"


def read_meta(root):
    meta = {}
    for line in (root / "small" / "meta.txt").read_text().splitlines():
        key, _, value = line.partition("=")
        meta[key] = int(value) if value.lstrip("-").isdigit() else value
    return meta


def read_packets(path):
    packets = []
    beats = []
    for line in path.read_text().split():
        beats.append((int(line[0], 16) & 1, int(line[1:], 16)))
        if beats[-1][0]:
            packets.append(beats)
            beats = []
    return packets


def describe(packet):
    head = packet[0][1]
    kind, target, address = head >> 124, (head >> 120) & 0xF, (head >> 112) & 0xFF
    if kind == 8:
        return "end states of step %d" % (head & 0xFFFFFFFF)
    if kind == 9:
        return "%s rows of tile %d" % (MEMORIES[address & 3], target)
    if kind == 10 and target == 14:
        return "%s read" % TOP_NAMES.get(address, "top register %02x" % address)
    if kind == 10:
        return "register %02x of tile %d" % (address, target)
    return "packet of type %d" % kind


# LOG

def watch_events(text):
    events = []
    for cycle, when, message in WATCH_LINE.findall(text):
        events.append((int(cycle), float(when), message))
    return events


def received_packets(text):
    packets = []
    beats = []
    first = None
    for when, last, data in OUT_BEAT.findall(text):
        if not beats:
            first = float(when)
        beats.append((int(last), int(data, 16)))
        if int(last):
            packets.append((first, beats))
            beats = []
    # a packet that the testbench stopped inside
    if beats:
        packets.append((first, beats))
    return packets


def compare(expected, received):
    """Received packets matched to the expected ones in order within each type, as the testbench matches them.

    Gives for each expected packet None (missing), "" (equal) or the first difference, and the packets that
    matched nothing.
    """
    queues = {}
    for index, packet in enumerate(expected):
        queues.setdefault(packet[0][1] >> 124, []).append(index)
    results = [None] * len(expected)
    extra = []
    for when, packet in received:
        queue = queues.get(packet[0][1] >> 124)
        if not queue:
            extra.append((when, packet))
            continue
        index = queue.pop(0)
        wanted = expected[index]
        difference = ""
        for beat, (got, want) in enumerate(zip(packet, wanted)):
            if got != want:
                difference = "beat %d %d_%032x for %d_%032x" % (beat, got[0], got[1], want[0], want[1])
                break
        if not difference and len(packet) != len(wanted):
            difference = "%d beats received of %d" % (len(packet), len(wanted))
        results[index] = (when, difference)
    return results, extra


def mismatches(expected, results, indices):
    """Short phrases for the expected packets among indices that differ, then a count of those missing."""
    found = []
    for index in indices:
        if results[index] is None or not results[index][1]:
            continue
        found.append("%s differs (%s)" % (describe(expected[index]), results[index][1]))
    missing = [index for index in indices if results[index] is None]
    if missing:
        found.append("%d of %d packets not received, from %s on" % (len(missing), len(indices),
                                                                  describe(expected[missing[0]])))
    return found


# JUDGEMENT

def judge(text, bench_line, meta, expected):
    """Properties a to d of one bench run, each as (state, note) with state holds, FAILS or not reached."""
    events = watch_events(text)
    runs = {}
    writes = []
    speed_time = None
    idle = {}
    ignored = []
    for cycle, when, message in events:
        match = DONE.search(message)
        if match:
            run = int(match.group(1))
            runs.setdefault(run, {})["done"] = {
                "cycles": int(match.group(2)), "count": int(match.group(3)), "steps": int(match.group(4)),
                "issued": int(match.group(5)), "finished": int(match.group(6)), "busy": match.group(7),
                "time": when}
            continue
        match = OVERDUE.search(message)
        if match:
            runs.setdefault(int(match.group(1)), {})["overdue"] = {
                "bound": int(match.group(2)), "count": int(match.group(3)), "issued": int(match.group(5)),
                "finished": int(match.group(6)), "busy": match.group(7)}
            continue
        match = WRITE.search(message)
        if match and int(match.group(2)) == 1:
            writes.append({"value": int(match.group(1)), "count": int(match.group(3)),
                           "issued": int(match.group(4)), "finished": int(match.group(5))})
            continue
        match = BEGIN.search(message)
        if match:
            runs.setdefault(int(match.group(1)), {})["begin"] = when
            continue
        match = SPEED.search(message)
        if match and speed_time is None and "done" in runs.get(1, {}):
            speed_time = when
            continue
        match = IDLE.search(message)
        if match and "done" in runs.get(1, {}) and 2 not in runs:
            idle.setdefault(int(match.group(1)), int(match.group(2)))
            continue
        match = IGNORED.search(message)
        if match:
            ignored.append("tile %s address %s" % (match.group(1), match.group(2)))

    seen = {"runs": runs, "writes": writes, "idle": idle}
    if 1 not in runs or "begin" not in runs[1]:
        return None, "the first run never began", seen
    if len(writes) != 1:
        return None, "%d STEPS writes during the first run, 1 wanted" % len(writes), seen
    write = writes[0]
    if write["count"] != meta["completed_at_write"] or write["issued"] == 0:
        return None, "the STEPS write landed at STEP_COUNT %d with %d stages issued, not after %d steps" % (
            write["count"], write["issued"], meta["completed_at_write"]), seen

    failure = BENCH_FAIL.search(text)
    assertions = [(int(when) / 1000.0, "%s (%s)" % (name, message.strip()))
                  for when, name, message in ASSERTION.findall(text)]
    stops = ([(float(failure.group(2)), failure.group(1))] if failure else []) + assertions
    passed = bench_line.startswith("PASS")
    properties = {}

    # a. run end within the bound
    first = runs[1]
    if "done" in first and first["done"]["cycles"] <= meta["bound_first"]:
        properties["a"] = ("holds", "sched_done after %d cycles" % first["done"]["cycles"])
    elif "done" in first:
        properties["a"] = ("FAILS", "sched_done after %d cycles, bound %d" % (first["done"]["cycles"],
                                                                            meta["bound_first"]))
    else:
        late = first.get("overdue")
        state = "" if late is None else ", STEP_COUNT %d, stages issued %d, finished %d, busy tiles %s" % (
            late["count"], late["issued"], late["finished"], late["busy"])
        properties["a"] = ("FAILS", "no sched_done within %d cycles%s" % (meta["bound_first"], state))

    # b. tiles idle at the first run's sched_done
    if "done" not in first:
        properties["b"] = ("not reached", "no sched_done")
    elif first["done"]["busy"] != "none":
        busy = [int(tile) for tile in first["done"]["busy"].split(",")]
        after = ", ".join("tile %d idle %d cycles later" % (tile, idle[tile]) if tile in idle
                          else "tile %d still busy when the bench stopped" % tile for tile in busy)
        properties["b"] = ("FAILS", "tiles %s busy at sched_done (%s)" % (first["done"]["busy"], after))
    else:
        properties["b"] = ("holds", "no tile busy at sched_done")

    # c. read-back of the first run against the model after the steps it was started with
    # The testbench reads ID itself before it loads the case, and that answer is not in the case's output.
    received = received_packets(text)
    if received and received[0][1][0][1] >> 112 == 0xAE00:
        received = received[1:]
    results, extra = compare(expected, received)
    boundary = meta["first_run_packets"]
    split = speed_time if speed_time is not None else float("inf")
    count = first["done"]["count"] if "done" in first else None
    if count is None:
        properties["c"] = ("not reached", "the first run did not end")
    elif count != meta["run_steps"]:
        properties["c"] = ("FAILS", "STEP_COUNT %d, the run was started for %d steps" % (count, meta["run_steps"]))
    else:
        found = mismatches(expected, results, range(boundary))
        found += ["unexpected %s at %.0f ns" % (describe(packet), when) for when, packet in extra if when < split]
        found += ["bench stopped at %.0f ns: %s" % stop for stop in stops if stop[0] < split]
        what = "read-back" if meta["first_reads"] else "end-states packets"
        if found:
            properties["c"] = ("FAILS", "%s against the model after %d steps: %s" % (what, count,
                                                                                   "; ".join(found[:3])))
        else:
            properties["c"] = ("holds", "%s equal to the model after %d steps" % (what, count))

    # d. second run without a core reset
    second = runs.get(2, {})
    if speed_time is None or properties["c"][0] != "holds":
        properties["d"] = ("not reached", "the bench stopped before the second run")
    else:
        found = ["bench stopped at %.0f ns: %s" % stop for stop in stops if stop[0] >= split]
        found += mismatches(expected, results, range(boundary, len(expected)))
        found += ["unexpected %s at %.0f ns" % (describe(packet), when) for when, packet in extra if when >= split]
        if ignored:
            found.append("register writes ignored (%s)" % ", ".join(ignored[:3]))
        if "done" not in second:
            found.append("no sched_done")
        elif second["done"]["cycles"] > meta["bound_second"]:
            found.append("sched_done after %d cycles, bound %d" % (second["done"]["cycles"], meta["bound_second"]))
        elif second["done"]["busy"] != "none":
            found.append("tiles %s busy at its sched_done" % second["done"]["busy"])
        if not found and not passed:
            found.append("bench: " + bench_line.split(None, 3)[-1])
        if found:
            properties["d"] = ("FAILS", "; ".join(found[:4]))
        else:
            properties["d"] = ("holds", "sched_done after %d cycles, STEP_COUNT %d, equal to the model" % (
                second["done"]["cycles"], second["done"]["count"]))
    return properties, "", seen


# SOURCES
# Shared with tests/port_faults/run.py: the two sources, their checks and the bench runs on each in turn.

def add_source_arguments(parser, out):
    parser.add_argument("--faulty", type=Path, default=FAULTY, help="copy of release 1.1, which has the faults")
    parser.add_argument("--fixed", type=Path, default=FIXED, help="copy that holds the fixes")
    parser.add_argument("--faulty-only", action="store_true", help="run the faulty source alone")
    parser.add_argument("--out", type=Path, default=out, help="work folder, with a folder for each source")


def chosen_sources(arguments):
    """(label, folder) of every source to run, or None after a message when a folder has no rtl/ or tb/."""
    sources = [("faulty", arguments.faulty)] + ([] if arguments.faulty_only else [("fixed", arguments.fixed)])
    for label, folder in sources:
        if not (folder / "rtl").is_dir() or not (folder / "tb").is_dir():
            print("the %s source %s has no rtl/ and tb/" % (label, folder))
            return None
    return [(label, folder.resolve()) for label, folder in sources]


def bench_run(source, out, root, plusargs, watch):
    """One run of the top-level testbench: the log and the bench's verdict line, or None and the reason, and the
    seconds taken."""
    command = [sys.executable, str(BENCH), "--source", str(source), "--out", str(out), "--cases", str(root),
               "--run", plusargs, "--extra", str(watch)]
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
        output = result.stdout
        problem = result.stdout[-1500:] + result.stderr[-1500:]
    except subprocess.TimeoutExpired:
        output = ""
        problem = "timed out after %d s" % TIMEOUT
    seconds = time.time() - started
    bench_line = next((line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))), "")
    log = out / log_name(plusargs)
    if not bench_line or not log.exists():
        return None, problem.strip(), seconds
    return log.read_text(errors="replace"), bench_line, seconds


def run_sources(sources, out, cases, run_one, jobs=2):
    """run_one(label, source, work, case) for every case, one source after the other. The first run of a source
    builds its testbench alone, and the others find the build in place, jobs at a time."""
    results = []
    for label, source in sources:
        work = out / label
        work.mkdir(parents=True, exist_ok=True)
        results.append(run_one(label, source, work, cases[0]))
        if not (work / "obj" / "fvs_tb").exists():
            continue
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results += list(pool.map(lambda case: run_one(label, source, work, case), cases[1:]))
    return results


# RUNS

def steps_run(source, out, root, meta, observe):
    plusargs = "+test=small +steps_write=%s +steps_write_bound_1=%d +steps_write_bound_2=%d +trace" % (
        root.name, meta["bound_first"], meta["bound_second"]) + (" +steps_write_observe" if observe else "")
    return bench_run(source, out, root, plusargs, WATCH)


def run_case(label, source, out, name, variants, observe=False):
    """The case with the read-back of the first run, and then without it when that read-back stopped the testbench
    before the second run."""
    tried = []
    seconds = 0.0
    result = {"source": label, "name": name, "judged": False, "tried": tried}

    def attempt(root):
        nonlocal seconds
        meta = read_meta(root)
        expected = read_packets(root / "small" / "out.hex")
        text, bench_line, spent = steps_run(source, out, root, meta, observe)
        seconds += spent
        tried.append(root.name)
        result["seconds"] = seconds
        if text is None:
            result["note"] = bench_line
            return None
        properties, problem, seen = judge(text, bench_line, meta, expected)
        if properties is None:
            result["note"] = problem
            return None
        return properties, seen, meta

    judged = attempt(variants[True])
    if judged is None:
        return result
    properties, seen, meta = judged
    if properties["d"][0] == "not reached" and properties["c"][0] == "FAILS" and False in variants \
            and seen["runs"][1].get("done"):
        second = attempt(variants[False])
        if second is None:
            return result
        state, note = second[0]["d"]
        properties["d"] = (state, note + ", without the first read-back")
    result.update({"judged": True, "properties": properties, "seen": seen, "meta": meta,
                   "control": meta["steps_written"] == meta["first_steps"]})
    return result


def summary(result, shown, passed):
    if not result["judged"]:
        return "UNJUDGED %s %s: %s (%.0f s)" % (result["source"], result["name"], result["note"], result["seconds"])
    seen = result["seen"]
    write = seen["writes"][0]
    first = seen["runs"][1]
    parts = ["STEPS %d written at STEP_COUNT %d, stages issued %d, finished %d" % (
        result["meta"]["steps_written"], write["count"], write["issued"], write["finished"])]
    if "done" in first:
        parts.append("sched_done %d cycles after sched_start, STEP_COUNT %d" % (
            first["done"]["cycles"], first["done"]["count"]))
    for key, (state, note) in sorted(result["properties"].items()):
        parts.append("%s %s (%s)" % (key, state, note))
    if result["control"]:
        verdict = "CONTROL PASSES" if passed else "CONTROL FAILS"
    elif result["source"] == "faulty":
        verdict = "FAULT SHOWN" if shown else "FAULT NOT SHOWN"
    else:
        verdict = "PASS" if passed else "FAIL"
    return "%s %s %s [%s, %.0f s]: %s" % (verdict, result["source"], result["name"], " then ".join(result["tried"]),
                                         result["seconds"], "; ".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cases", type=Path, default=HERE / "cases", help="folder of case roots")
    parser.add_argument("--only", nargs="*", help="cases whose name contains one of these words")
    parser.add_argument("--observe", action="store_true",
                        help="switch every assertion off at the first sched_done, to see what the second run does")
    add_source_arguments(parser, ROOT / "build" / "steps_write")
    arguments = parser.parse_args()

    # SOURCES AND CASES
    sources = chosen_sources(arguments)
    if sources is None:
        return 2
    cases = {}
    for path in sorted(arguments.cases.iterdir()):
        match = re.fullmatch(r"(\w+?)_n(\d+)(_second)?", path.name)
        if match and (path / "small" / "in.hex").exists():
            cases.setdefault(match.group(1), {})[not match.group(3)] = path
    if arguments.only:
        cases = {name: variants for name, variants in cases.items() if any(word in name for word in arguments.only)}
    if not cases or any(True not in variants for variants in cases.values()):
        print("no case to run, or a case without its full root")
        return 2

    # RUNS
    started = time.time()
    results = run_sources(sources, arguments.out, list(cases.items()),
                          lambda label, source, work, case: run_case(label, source, work, case[0], case[1],
                                                                     arguments.observe))

    # VERDICT
    # A case shows the fault when a property fails, and passes when every one holds.
    unjudged = 0
    wrong = 0
    controls = 0
    for result in results:
        passed = result["judged"] and all(state == "holds" for state, _ in result["properties"].values())
        shown = result["judged"] and not passed
        print(summary(result, shown, passed))
        if not result["judged"]:
            unjudged += 1
        elif result["control"]:
            controls += not passed
        elif result["source"] == "faulty":
            wrong += not shown
        else:
            wrong += not passed
    runs = len(cases) * len(sources)
    unjudged += runs - len(results)
    print("%d runs of %d, %d with the wrong outcome, %d controls failed, %d unjudged, %.0f s" % (
        len(results), runs, wrong, controls, unjudged, time.time() - started))
    if unjudged or controls:
        return 2
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
