#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with the first instance of one cell turned into another of the same pins, "
        "as a known fault for the equivalence check's self-test.")
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True, help="cell name without its threshold-voltage suffix, such as AND2x2")
    parser.add_argument("--into", required=True, help="the cell that takes its place, such as OR2x2")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    pattern = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(_ASAP7_75t_[A-Z]+)(\s+)(\S+)", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"change_gate: no instance of {args.cell} in {args.netlist}")
    indent, suffix, space, instance = found.groups()
    text = text[:found.start()] + indent + args.into + suffix + space + instance + text[found.end():]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"change_gate: {instance} is now {args.into}{suffix} in place of {args.cell}{suffix}")


if __name__ == "__main__":
    main()
