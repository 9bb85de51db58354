#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT_PCT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9]*)_ASAP7_75t_(R|L|SL)\s+(\\\S+|\S+)\s*\(", re.M)
OTHER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)

# Fill, taps and decaps carry no logic and are left out of the count.
PHYSICAL = ("FILLER", "FILLERxp5", "TAPCELL", "DECAPx")


def count(path):
    text = open(path).read()
    flavours = collections.Counter()
    physical = collections.Counter()
    for match in CELL.finditer(text):
        cell, flavour = match.group(1), match.group(2)
        if cell.startswith(PHYSICAL):
            physical[FLAVOURS[flavour]] += 1
        else:
            flavours[FLAVOURS[flavour]] += 1
    others = collections.Counter()
    for match in OTHER.finditer(text):
        master = match.group(1)
        if "_ASAP7_75t_" in master or master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        others[master] += 1
    return flavours, physical, others


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in final netlists, fill, taps and decaps left out.")
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST, for example fvs_tile=build/fvs_tile/final.v")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the cells")
    args = parser.parse_args()

    failures = []
    print("%-10s %8s %8s %8s %8s %7s" % ("level", "cells", "RVT", "LVT", "SLVT", "SLVT %"))
    for entry in args.netlists:
        level, separator, path = entry.partition("=")
        if not separator:
            level, path = entry, entry
        try:
            flavours, physical, others = count(path)
        except OSError as error:
            failures.append("%s: %s" % (level, error))
            continue
        cells = sum(flavours.values())
        if cells == 0:
            failures.append("%s: no ASAP7 cells in %s" % (level, path))
            continue
        share = 100.0 * flavours["SLVT"] / cells
        print("%-10s %8d %8d %8d %8d %6.1f%%" % (level, cells, flavours["RVT"], flavours["LVT"], flavours["SLVT"], share))
        left_out = ", ".join("%d %s" % (number, master) for master, number in sorted(others.items()))
        print("%-10s left out: %d fill, tap and decap cells%s" % ("", sum(physical.values()),
                                                                  ", " + left_out if left_out else ""))
        if share > args.limit:
            failures.append("%s: SLVT is %.1f%% of %d cells, above %.0f%%" % (level, share, cells, args.limit))
    for failure in failures:
        print("FAIL %s" % failure)
    print("SLVT share: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
