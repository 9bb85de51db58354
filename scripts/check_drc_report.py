#!/usr/bin/env python3
"""Fails a layout stage whose router DRC report holds a violation that signoff/pending does not list."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

VIOLATION = re.compile(r"^\s*violation type:\s*\S")
DETAIL = re.compile(r"^\s*(srcs:|bbox\s*=|congestion information:|comment:)")

SAMPLE = """violation type: Cut Spacing
  srcs: net:_16965_ net:clknet_leaf_2_core_clk
  bbox = (572.7600, 110.5680) - (572.7840, 110.5920) on Layer V4
"""


def count_violations(path):
    """Violations in a report, and the lines that are not part of one."""
    violations = 0
    unparsed = []
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if not line.strip():
            continue
        if VIOLATION.match(line):
            violations += 1
        elif not (DETAIL.match(line) and violations):
            unparsed.append(f"{path}:{number}: {line.strip()}")
    return violations, unparsed


def listed(key, pending):
    """The reason of a pending row whose first word is key, or None."""
    if not pending.exists():
        return None
    for line in pending.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0] == key:
            return words[1] if len(words) > 1 else ""
    return None


def judge(key, reports, pending):
    """0 for clean or listed reports, 1 for unlisted violations, 2 for a report that is missing or unparsed."""
    total = 0
    for report in reports:
        if not Path(report).is_file():
            print(f"router DRC {key}: FAIL, no report {report}")
            return 2
        violations, unparsed = count_violations(report)
        if unparsed:
            print(f"router DRC {key}: FAIL, {len(unparsed)} lines of {report} not understood, first {unparsed[0]}")
            return 2
        print(f"router DRC {key}: {violations} violations in {report}")
        total += violations
    if total == 0:
        return 0
    reason = listed(key, pending)
    if reason is None:
        print(f"router DRC {key}: FAIL, {total} violations and no row '{key}' in {pending}")
        return 1
    print(f"router DRC {key}: {total} violations, listed in {pending}: {reason}")
    return 0


def self_test():
    """The gate on a report with one violation must fail, and pass only once pending lists it."""
    results = []
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        clean = work / "clean.rpt"
        clean.write_text("")
        one = work / "one.rpt"
        one.write_text(SAMPLE)
        garbled = work / "garbled.rpt"
        garbled.write_text(SAMPLE + "[ERROR DRT-0000] report cut short\n")
        empty_pending = work / "pending_empty"
        empty_pending.write_text("")
        pending = work / "pending"
        pending.write_text("drc_sample   one cut-spacing marker between two named nets\n")
        cases = [
            ("clean report", [clean], empty_pending, 0),
            ("one violation", [one], empty_pending, 1),
            ("one violation, second report", [clean, one], empty_pending, 1),
            ("one violation, listed", [one], pending, 0),
            ("missing report", [work / "absent.rpt"], empty_pending, 2),
            ("unparsed line", [garbled], pending, 2),
        ]
        for name, reports, pending_file, expected in cases:
            code = judge("drc_sample", [str(report) for report in reports], pending_file)
            results.append((name, code == expected))
            print(f"{'ok  ' if code == expected else 'FAIL'} {name}: exit {code}, expected {expected}")
    return 0 if all(good for _, good in results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--key", help="name of the stage, the first word of its pending row")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--self-test", action="store_true", help="judge built reports of known outcome")
    parser.add_argument("reports", nargs="*")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.key or not args.reports:
        parser.error("--key and at least one report are needed")
    return judge(args.key, args.reports, Path(args.pending))


if __name__ == "__main__":
    sys.exit(main())
