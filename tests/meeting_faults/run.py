#!/usr/bin/env python3
"""Run the meeting-face cases on the faulty and on the fixed source, and judge every run.

Exit status: 0 when every fault case shows its fault on the faulty source and every case passes on the fixed one,
1 when a fault case does not show its fault on the faulty source or a case fails on the fixed one, 2 when a run
could not be judged (no build, a time-out, a log without the lines that its judgement needs) or a control fails on
the faulty source.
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
HERE = ROOT / "tests" / "meeting_faults"

# The steps_write runner's log readers, loaded by path since this file has the same name.
_spec = importlib.util.spec_from_file_location("steps_write_run", ROOT / "tests" / "steps_write" / "run.py")
steps_write = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(steps_write)
ASSERTION, BENCH_FAIL = steps_write.ASSERTION, steps_write.BENCH_FAIL
log_name, read_packets, received_packets = steps_write.log_name, steps_write.read_packets, steps_write.received_packets

BENCH = ROOT / "tests" / "bench" / "run.py"
WATCH = HERE / "meeting_watch.sv"
TIMEOUT = 1800
END_STATES = 8
ROW_DATA = 9

WATCH_START = re.compile(r"^meeting watch: \S*g_tile\[(\d)\]\S*: (\d) lanes", re.M)
STALE = re.compile(r"^meeting watch: \S*g_tile\[(\d)\]\S*: cycle (\d+): step (-?\d+) stage (\d): lane (\d) "
                   r"(slope item of row|iteration of cell) (\d+) reads row (\d+), written by lane (\d) of the same "
                   r"stage (\d+) cycles before, (-?\d+) idle frames since its iteration issued", re.M)
ROW = re.compile(r"^meeting watch: \S*g_tile\[(\d)\]\S*: step (\d+) row (\d+): (\w{8}) (\w{8}) (\w{8})", re.M)
MISMATCH = re.compile(r"output packet of type (\d+), beat (\d+): expected (\d)_(\w{32}), got (\d)_(\w{32})")


def read_meta(path):
    meta = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("=")
        meta[key] = int(value) if value.lstrip("-").isdigit() else value
    return meta


def read_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        step, tile, row, *words = line.split()
        rows[(int(step), int(tile), int(row))] = tuple(words)
    return rows


def words(data):
    return " ".join("%08x" % ((data >> (32 * index)) & 0xFFFFFFFF) for index in range(3))


# RUNS

def bench_run(source, out, case, watched):
    plusargs = "+test=small +meeting_fault=%s +trace" % case["name"]
    command = [sys.executable, str(BENCH), "--source", str(source), "--out", str(out), "--cases", str(case["root"]),
               "--run", plusargs, "--lanes", str(case["lanes"])]
    if watched:
        command += ["--extra", str(WATCH)]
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
        return None, problem or "no testbench verdict", seconds
    return log.read_text(errors="replace"), bench_line, seconds


# JUDGEMENT

def stop_reason(text, bench_line):
    assertion = ASSERTION.search(text)
    if assertion:
        return "assertion %s fired at %.3f ns" % (assertion.group(2), int(assertion.group(1)) / 1000.0)
    failure = BENCH_FAIL.search(text)
    if failure:
        return "BENCH FAIL: %s (at %s ns)" % (failure.group(1), failure.group(2))
    return bench_line.split(None, 2)[-1]


def output_differences(text, expected):
    """Each received end-states or row-data packet that differs from the model's, as short phrases."""
    received = [packet for _, packet in received_packets(text) if packet[0][1] >> 124 in (END_STATES, ROW_DATA)]
    wanted = [packet for packet in expected if packet[0][1] >> 124 in (END_STATES, ROW_DATA)]
    found = []
    queues = {END_STATES: [packet for packet in wanted if packet[0][1] >> 124 == END_STATES],
              ROW_DATA: [packet for packet in wanted if packet[0][1] >> 124 == ROW_DATA]}
    for packet in received:
        kind = packet[0][1] >> 124
        if not queues[kind]:
            continue
        model = queues[kind].pop(0)
        for beat in range(1, min(len(packet), len(model))):
            got, want = packet[beat][1], model[beat][1]
            if got == want:
                continue
            if kind == END_STATES:
                found.append("end %d of step %d: %s for %s" % (beat - 1, model[0][1] & 0xFFFFFFFF, words(got),
                                                               words(want)))
            else:
                first = (model[0][1] >> 104) & 0xFF
                found.append("prim row %d of tile %d: %s for %s" % (first + beat - 1, (model[0][1] >> 120) & 0xF,
                                                                   words(got), words(want)))
    return found


def row_differences(text, model_rows):
    """Rows that the monitor saw written differently from the model, by step, and the steps it printed."""
    seen = {}
    for tile, step, row, *data in ROW.findall(text):
        seen[(int(step), int(tile), int(row))] = tuple(data)
    steps = sorted({key[0] for key in seen})
    differ = {}
    for key, data in seen.items():
        if key in model_rows and model_rows[key] != data:
            differ.setdefault(key[0], []).append((key[1], key[2], data, model_rows[key]))
    return differ, steps


def judge(text, bench_line, case, watched):
    """(state, note) with state pass, fault (the fault is shown) or other (a failure that is not the fault's)."""
    meta = case["meta"]
    tile = meta["tile"]
    notes = []
    if watched and len(set(WATCH_START.findall(text))) != 6:
        return None, "the monitor did not report from every tile"

    stale = [match for match in STALE.findall(text) if int(match[0]) == tile]
    if watched:
        if stale:
            first = stale[0]
            notes.append("%d reads of rewritten rows in tile %d, the first in step %s stage %s: lane %s %s %s reads "
                         "row %s of lane %s, %s cycles after its write, %s idle frames since that iteration" % (
                             (len(stale), tile) + first[2:]))
        else:
            notes.append("no read of a rewritten row in tile %d" % tile)
    differ, steps = row_differences(text, case["rows"]) if watched else ({}, [])
    if watched and differ:
        first = min(differ)
        rows = differ[first]
        tiles = sorted({entry[0] for entry in rows})
        sample = rows[0]
        notes.append("monitor rows after step %d differ in tiles %s, rows %s of tile %d, row %d %s for %s" % (
            first, ",".join(map(str, tiles)), ",".join(str(entry[1]) for entry in rows if entry[0] == sample[0]),
            sample[0], sample[1], " ".join(sample[2]), " ".join(sample[3])))
    elif watched:
        notes.append("monitor rows equal the model's after steps %s" % ",".join(map(str, steps)))

    if bench_line.startswith("PASS"):
        if differ:
            return "other", "; ".join(["testbench passes"] + notes)
        return "pass", "; ".join(["every packet equals the model's"] + notes)

    reason = stop_reason(text, bench_line)
    mismatch = MISMATCH.search(reason)
    outputs = output_differences(text, case["expected"])
    notes = outputs[:2] + notes + [reason]
    if not mismatch or ASSERTION.search(text) or not watched:
        return "other", "; ".join(notes)

    # The fault: the first wrong word is the end beside the meeting face, the monitor saw the slope read, and
    # the first rows that differ lie in the watched tile around the face.
    kind, beat = int(mismatch.group(1)), int(mismatch.group(2))
    face = meta["face"]
    first_end = kind == END_STATES and beat - 1 == meta["watched_end"]
    first_rows = differ and all(entry[0] == tile and face - 2 <= entry[1] <= face + 1 for entry in differ[min(differ)])
    shown = first_end and bool(stale) and bool(first_rows) and min(int(match[2]) for match in stale) <= min(differ)
    return ("fault" if shown else "other"), "; ".join(notes)


def run_case(source, out, case, watched):
    text, bench_line, seconds = bench_run(source, out, case, watched)
    result = dict(case, seconds=seconds, watched=watched)
    if text is None:
        result.update(state=None, note=bench_line)
        return result
    state, note = judge(text, bench_line, case, watched)
    result.update(state=state, note=note)
    return result


# CASES

def load_cases(folder, only):
    cases = []
    for root in sorted(path for path in folder.iterdir() if path.is_dir()):
        inner = root / "small"
        if not (inner / "meta.txt").exists() or (only and not any(word in root.name for word in only)):
            continue
        meta = read_meta(inner / "meta.txt")
        cases.append({"name": root.name, "root": root, "lanes": meta["lanes"], "control": bool(meta["control"]),
                      "meta": meta, "expected": read_packets(inner / "out.hex"),
                      "rows": read_rows(inner / "rows.hex")})
    return cases


def report(result):
    control = ", %s control" % result["meta"]["control_kind"] if result["control"] else ""
    label = "%s %s (%d lanes%s)" % (result["source"], result["name"], result["lanes"], control)
    if result["state"] is None:
        word = "UNJUDGED"
    elif result["source"] == "faulty" and not result["control"]:
        word = {"fault": "FAULT SHOWN", "pass": "FAULT NOT SHOWN", "other": "FAILS OTHERWISE"}[result["state"]]
    else:
        word = "PASS" if result["state"] == "pass" else "FAIL"
    unwatched = "" if result.get("watched", True) else ", without the monitor"
    print("%s %s: %s (%.0f s%s)" % (word, label, result["note"], result["seconds"], unwatched), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--faulty", type=Path, default=ROOT / "build" / "meeting_faults" / "release_1_3" / "src",
                        help="source with the fault (release 1.3)")
    parser.add_argument("--fixed", type=Path, default=ROOT / "build" / "eco" / "src", help="source with the fix")
    parser.add_argument("--faulty-only", action="store_true", help="run only the faulty source")
    parser.add_argument("--cases", type=Path, default=HERE / "cases", help="folder of case roots")
    parser.add_argument("--only", nargs="*", help="cases whose name contains one of these words")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once after a build")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "meeting_faults", help="work folder")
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
    # Builds go one at a time, each through the first run of its lane count, and the runs behind it two at a time.
    started = time.time()
    results = []
    for label, source in sources.items():
        for lanes in sorted({case["lanes"] for case in cases}):
            group = [case for case in cases if case["lanes"] == lanes]
            out = arguments.out / label / ("lanes%d" % lanes)
            out.mkdir(parents=True, exist_ok=True)
            watched = True
            first = run_case(source, out, group[0], watched)
            done = [first]
            if first["state"] is not None:
                with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                    done += list(pool.map(lambda case: run_case(source, out, case, watched), group[1:]))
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


if __name__ == "__main__":
    sys.exit(main())
