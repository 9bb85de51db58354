#!/usr/bin/env python3
"""Run the cases of a BIST packet behind a SPEED write on the frozen RTL and on the ECO copy.

The frozen RTL has the fault, and the ECO copy holds the BIST packet until the speed pass has ended. Exit status: 0
when no run of the ECO copy shows the hazard and every committed hazard case shows it on the frozen RTL, 1 when a
run of the ECO copy shows it or a committed case of the frozen RTL does not, 2 when a control run fails or a run
could not be judged.
"""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "hazards"
BENCH = ROOT / "tests" / "bench" / "run.py"
WATCH = HERE / "hazard_watch.sv"
SOURCES = {"rtl": None, "eco": ROOT / "build" / "eco" / "src"}

TWO_MASTERS = re.compile(r"cycle (\d+): tile (\d): TWO MASTERS")
IGNORED = re.compile(r"cycle (\d+): tile (\d): REGISTER WRITE IGNORED")
BUSY_START = re.compile(r"cycle (\d+): tile (\d): bist_start, SPEED write (.*), speed pass running")
ASSERTION = re.compile(r"\[(\d+)\] %Error: [\w./]+:\d+: Assertion failed in (?:fvs_tb\.dut\.)?([\w.\[\]]+): (.*)")
RESULT = re.compile(r"cycle (\d+): BIST result (\w+)")
WAVE = re.compile(r"cycle \d+: tile (\d): wave speed (\w+)")


def log_name(plusargs):
    """The log file that tests/bench/run.py writes for these plusargs."""
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    return name.replace("=", "_").replace(",", "_") + ".log"


def tiles_of(matches):
    first = {}
    for cycle, tile in matches:
        first.setdefault(int(tile), int(cycle))
    return ", ".join("%d from cycle %d" % (tile, cycle) for tile, cycle in sorted(first.items()))


def first_waves(text):
    """Wave speed of each tile's first speed pass, the one that the host's SPEED write starts."""
    waves = {}
    for tile, value in WAVE.findall(text):
        waves.setdefault(int(tile), int(value, 16))
    return waves


def findings(text, bench_line):
    """What the run showed, as short phrases, and whether any of it is the hazard."""
    seen = []
    assertions = {}
    for match in ASSERTION.finditer(text):
        message = "" if match.group(3).startswith("'assert' failed") else " (%s)" % match.group(3).strip()
        assertions.setdefault(match.group(2) + message, int(match.group(1)))
    for name, when in assertions.items():
        seen.append("%s fired at %.3f ns" % (name, when / 1000.0))
    masters = TWO_MASTERS.findall(text)
    if masters:
        seen.append("speed pass and MBIST together in tile %s" % tiles_of(masters))
    ignored = IGNORED.findall(text)
    if ignored:
        seen.append("register write ignored in tile %s" % tiles_of(ignored))
    waves = first_waves(text)
    broken = sorted(tile for tile, value in waves.items() if (value >> 23) & 0xFF == 0xFF)
    if broken:
        seen.append("speed pass wave speed not finite in tile %s (%08x)"
                    % (", ".join(map(str, broken)), waves[broken[0]]))
    hazard = bool(seen)

    # The tile takes bist_start two cycles late, so a speed pass that ends within them meets no MBIST cycle. That
    # breaks the tile's port rule but is no fault, and is only noted.
    busy = BUSY_START.findall(text)
    if busy:
        seen.append("bist_start while the speed pass ran (SPEED write %s)"
                    % ", ".join("tile %s %s" % (tile, gap) for _, tile, gap in busy))
    failure = re.search(r"BENCH FAIL: .*", text)
    if failure:
        seen.append(failure.group(0))
        hazard = True
    elif bench_line.startswith("FAIL") and not assertions:
        seen.append(bench_line.split(None, 3)[-1])
        hazard = True
    results = RESULT.findall(text)
    if results:
        seen.append("BIST result %s" % ", ".join(value for _, value in results))
    return hazard, seen


def run_case(source, out, root, name, observe):
    plusargs = "+test=small +hazard=%s" % name + (" +hazard_assertions_off" if observe else "")
    command = [sys.executable, str(BENCH), "--out", str(out), "--cases", str(root), "--run", plusargs,
               "--extra", str(WATCH)]
    if SOURCES[source] is not None:
        command += ["--source", str(SOURCES[source])]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    seconds = time.time() - started
    lines = result.stdout.splitlines()
    bench_line = next((line for line in lines if line.startswith(("PASS ", "FAIL "))), "")
    log = out / log_name(plusargs)
    if not bench_line or not log.exists():
        return {"name": "%s/%s" % (source, name), "judged": False, "seconds": seconds,
                "seen": [result.stdout[-1500:] + result.stderr[-1500:]]}
    text = log.read_text(errors="replace")
    hazard, seen = findings(text, bench_line)
    return {"name": "%s/%s" % (source, name), "judged": True, "hazard": hazard, "seen": seen,
            "seconds": seconds, "log": log, "waves": first_waves(text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sources", nargs="*", default=list(SOURCES), choices=list(SOURCES))
    parser.add_argument("--cases", type=Path, default=HERE / "cases", help="folder of case roots")
    parser.add_argument("--only", nargs="*", help="cases whose name contains one of these words")
    parser.add_argument("--sweep", type=int, metavar="FILLERS",
                        help="also run the packets with 0 to FILLERS one-beat packets between them")
    parser.add_argument("--observe", action="store_true",
                        help="switch every assertion off after the first reset, to see what follows the hazard")
    parser.add_argument("--jobs", type=int, default=3, help="bench runs at once for each source")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "hazard")
    arguments = parser.parse_args()

    # CASES
    cases = sorted((path.name, path) for path in arguments.cases.iterdir() if path.is_dir())
    if arguments.sweep is not None:
        sweep = arguments.out / "sweep"
        generated = subprocess.run([sys.executable, str(HERE / "make_hazards.py"), "--sweep", str(arguments.sweep),
                                    "--out", str(sweep)], cwd=ROOT, capture_output=True, text=True)
        if generated.returncode != 0:
            print(generated.stdout + generated.stderr)
            print("sweep cases could not be written")
            return 2
        cases += sorted((path.name, path) for path in sweep.iterdir() if path.is_dir())
    if arguments.only:
        cases = [case for case in cases if any(word in case[0] for word in arguments.only)]
    if not cases or not arguments.sources:
        print("no case or no source to run")
        return 2

    # RUNS
    # The first run of a source builds its bench; the others find the build in place.
    def source_runs(source):
        out = arguments.out / source
        out.mkdir(parents=True, exist_ok=True)
        results = [run_case(source, out, cases[0][1], cases[0][0], arguments.observe)]
        if not results[0]["judged"]:
            return results
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results += list(pool.map(lambda case: run_case(source, out, case[1], case[0], arguments.observe),
                                     cases[1:]))
        return results

    started = time.time()
    with ThreadPoolExecutor(max_workers=len(arguments.sources)) as pool:
        results = [result for runs in pool.map(source_runs, arguments.sources) for result in runs]

    # VERDICT
    # A finite but wrong wave speed is found against the control of the same source and BIST mode.
    controls = {result["name"].split("_")[0]: result for result in results
                if result["judged"] and "settled" in result["name"]}
    for result in results:
        control = controls.get(result["name"].split("_")[0])
        if not result["judged"] or control is None or control is result:
            continue
        wrong = sorted(tile for tile, value in result["waves"].items()
                       if tile in control["waves"] and value != control["waves"][tile])
        if wrong:
            result["hazard"] = True
            result["seen"].append("speed pass wave speed of tile %s differs from the control's (%s)" % (
                ", ".join(map(str, wrong)),
                ", ".join("%08x for %08x" % (result["waves"][tile], control["waves"][tile]) for tile in wrong)))

    # On the frozen RTL the committed gap-0 cases must show the fault; the sweep's longer gaps are only reported.
    shown = 0
    broken = 0
    missing = 0
    committed = {name for name, path in cases if path.parent == arguments.cases}
    for result in results:
        control = "settled" in result["name"]
        source, name = result["name"].split("/", 1)
        expected = source == "rtl" and not control and name in committed
        label = result["name"] + (" (control)" if control else " (fault of the frozen RTL)" if expected else "")
        if not result["judged"]:
            broken += 1
            print("HAZARD UNJUDGED %s: the run did not finish (%.0f s)\n%s" % (label, result["seconds"],
                                                                               result["seen"][0]))
            continue
        if result["hazard"]:
            print("HAZARD SHOWN %s: %s (%.0f s)" % (label, "; ".join(result["seen"]), result["seconds"]))
            if control:
                broken += 1
            elif source == "eco":
                shown += 1
        else:
            print("HAZARD NOT SHOWN %s (%s, %.0f s)" % (label, "; ".join(result["seen"]) or "clean",
                                                       result["seconds"]))
            missing += expected
    print("%d runs, %d of the ECO copy show the hazard, %d committed cases of the frozen RTL do not, "
          "%d controls failed or runs unjudged, %.0f s" % (len(results), shown, missing, broken,
                                                          time.time() - started))
    if broken:
        return 2
    return 1 if shown or missing else 0


if __name__ == "__main__":
    sys.exit(main())
