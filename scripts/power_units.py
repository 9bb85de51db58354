#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# UNITS BY INSTANCE NAME
# The routed netlist is flat: a unit's cells carry its instance path and a
# slash (u_seq/...), and the tile's own cells and those that layout added
# carry none. The first pattern that matches takes the cell. The shared
# unit's issue register sits in the tile itself and counts with the unit.
UNITS = [
    ("lanes", r"g_lane\[\d+\]\.u_lane/"),
    ("shared unit", r"(u_shared/|issue_\w+_q\b|virus_toggle\b)"),
    ("slope unit", r"u_slope/"),
    ("sequencer", r"u_seq/"),
    ("port", r"u_port/"),
    ("SRAM requests", r"request_\w+_q\b"),
    ("SRAM clock gates", r"u_sram_\w+\.u_clock_gate\."),
    ("MBIST", r"u_mbist/"),
    ("clock tree", r"(clkbuf_|u_solver_gate\.)"),
    ("hold buffers", r"hold\d+$"),
    ("I/O buffers", r"(input|output)\d+$"),
    ("fillers and taps", r"(FILLER_|TAP_|PHY_EDGE_)"),
    ("rest", r""),
]
MACRO_MASTERS = ("fakeram_256x128",)
TOLERANCE = 1e-4                # of the whole figure


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    raise AssertionError(name)


def part_of(name):
    """The first name below a unit's path: a register or a sub-unit, or the
    unnamed logic and layout's buffers."""
    below = name.split("/", 1)[1] if "/" in name else name
    first = re.split(r"[.\[$]", below, 1)[0]
    if re.fullmatch(r"_\d+_", first):
        return "logic"
    if re.fullmatch(r"(rebuffer|remap|load_slew|hold)\d+", first):
        return "layout buffers"
    return first


# INPUTS

def read_run(folder):
    """Per-instance power in watts and the master of each instance, written by
    flow/power/units.tcl."""
    folder = pathlib.Path(folder)
    masters = {}
    for line in (folder / "masters.txt").read_text().splitlines():
        name, master = line.rsplit(" ", 1)
        masters[name] = master
    power = {}
    for record in json.loads((folder / "instances.json").read_text()):
        power[re.sub(r"\\(.)", r"\1", record["name"])] = record["total"]
    return masters, power


def read_whole(path):
    """Standard-cell and macro power of flow/power/power.tcl's report."""
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^power (\w+) ([-+0-9.eE]+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    for key in ("cells", "macros"):
        if key not in figures:
            raise SystemExit("%s: no 'power %s' line" % (path, key))
    return figures


def breakdown(masters, power, key):
    rows = {}
    macros = 0.0
    for name, watts in power.items():
        if masters.get(name) in MACRO_MASTERS:
            macros += watts
            continue
        group = key(name)
        rows[group] = rows.get(group, 0.0) + watts
    return rows, macros


# TABLE

def table(names, workload, virus, title):
    workload_total = sum(workload.values())
    virus_total = sum(virus.values())
    lines = []
    rule = "%s %s %s %s %s %s %s" % ("=" * 24, "=" * 9, "=" * 6, "=" * 9, "=" * 6, "=" * 7, "=" * 8)
    lines.append(rule)
    lines.append("%-24s %9s %6s %9s %6s %7s %8s" % (title, "workload", "share", "virus", "share", "ratio", "surplus"))
    lines.append("%-24s %9s %6s %9s %6s %7s %8s" % ("", "(mW)", "", "(mW)", "", "", "(mW)"))
    lines.append(rule)
    quieter = []
    for name in names:
        low = workload.get(name, 0.0)
        high = virus.get(name, 0.0)
        ratio = "%7.2f" % (high / low) if low > 0 else "%7s" % "-"
        lines.append("%-24s %9.3f %5.1f%% %9.3f %5.1f%% %s %8.3f" % (
            name, 1e3 * low, 100 * low / workload_total, 1e3 * high, 100 * high / virus_total, ratio,
            1e3 * (high - low)))
        if high < low:
            quieter.append(name)
    lines.append("%-24s %9.3f %5.1f%% %9.3f %5.1f%% %7.3f %8.3f" % (
        "standard cells", 1e3 * workload_total, 100.0, 1e3 * virus_total, 100.0, virus_total / workload_total,
        1e3 * (virus_total - workload_total)))
    lines.append(rule)
    return lines, quieter


def check_run(label, masters, power, whole, failures):
    missing = sorted(set(power) - set(masters))
    unreported = sorted(set(masters) - set(power))
    if missing:
        failures.append("%s: %d reported instances without a master, such as %s" % (label, len(missing), missing[0]))
    if unreported:
        failures.append("%s: %d instances without a power figure, such as %s" % (label, len(unreported), unreported[0]))
    rows, macros = breakdown(masters, power, unit_of)
    cells = sum(rows.values())
    print("%s: units add up to %.4f mW of standard cells and %.4f mW of macros; the whole figure is %.4f and %.4f mW"
          % (label, 1e3 * cells, 1e3 * macros, 1e3 * whole["cells"], 1e3 * whole["macros"]))
    for what, part, total in (("standard cells", cells, whole["cells"]), ("macros", macros, whole["macros"])):
        if abs(part - total) > TOLERANCE * max(abs(total), 1e-9):
            failures.append("%s: %s of the units %.4f mW against %.4f mW in the whole figure"
                            % (label, what, 1e3 * part, 1e3 * total))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the tile by unit, sustained workload and virus.")
    parser.add_argument("--workload", required=True, help="folder of flow/power/units.tcl for the sustained workload")
    parser.add_argument("--virus", required=True, help="folder of flow/power/units.tcl for the power virus")
    parser.add_argument("--workload-report", required=True, help="power report of the sustained workload")
    parser.add_argument("--virus-report", required=True, help="power report of the power virus")
    parser.add_argument("--detail", action="append", default=[], help="unit to break down by register and sub-unit")
    parser.add_argument("--out", type=pathlib.Path, help="file for the tables")
    args = parser.parse_args()

    failures = []
    workload_masters, workload_power = read_run(args.workload)
    virus_masters, virus_power = read_run(args.virus)
    workload = check_run("sustained workload", workload_masters, workload_power, read_whole(args.workload_report),
                         failures)
    virus = check_run("power virus", virus_masters, virus_power, read_whole(args.virus_report), failures)

    names = [unit for unit, _ in UNITS if unit in workload or unit in virus]
    lines, quieter = table(names, workload, virus, "unit")
    for unit in args.detail:
        if unit not in names:
            raise SystemExit("no unit %r (units: %s)" % (unit, ", ".join(names)))

        def key(name, unit=unit):
            return part_of(name) if unit_of(name) == unit else None

        workload_parts, _ = breakdown(workload_masters, workload_power, key)
        virus_parts, _ = breakdown(virus_masters, virus_power, key)
        workload_parts.pop(None, None)
        virus_parts.pop(None, None)
        parts = sorted(set(workload_parts) | set(virus_parts),
                       key=lambda part: -max(workload_parts.get(part, 0.0), virus_parts.get(part, 0.0)))
        detail, _ = table(parts, workload_parts, virus_parts, unit)
        lines += [""] + detail

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    for unit in quieter:
        print("quieter in the virus: %s" % unit)
    for failure in failures:
        print("FAIL %s" % failure)
    print("power units: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
