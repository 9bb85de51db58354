#!/usr/bin/env python3
import argparse
import re
import sys

# Poppy folds a cell model that is a single primitive into its parent, so its
# activity file names the nets of a flat netlist and no cell pins. laypnr's
# read_saif annotates pins only, so each net's record is copied to every pin
# on the net.

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
BUS = re.compile(r"^\s*(input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(\\\S+\s|\S+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def saif_instance(name):
    """An instance name as read_saif finds it: brackets and slashes carry the
    timer's own escape, which the file escapes once more."""
    return re.sub(r"([\[\]/])", r"\\\\\1", re.sub(r"([^A-Za-z0-9_\[\]/])", r"\\\1", name))


def read_records(path, scope):
    """Header lines, and the records of the scope's own nets by unescaped name."""
    head = []
    records = {}
    blocks = []
    started = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                started = True
                blocks.append(re.sub(r"\\(.)", r"\1", text.split(None, 1)[1]))
            elif not started:
                head.append(line)
            elif text == "(NET":
                blocks.append(None)
            elif text == ")" and blocks:
                blocks.pop()
            else:
                match = re.match(r"^\(((?:\\.|[^\s\\])+)\s+(\(T0.*\))\)$", text)
                if match and blocks[:-1] == scope:
                    records[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    return head, records


def bits(expression, widths):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [net for part in expression[1:-1].split(",") for net in bits(part, widths)]
    name = plain(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name] if name else []


def main():
    parser = argparse.ArgumentParser(description="Pin activity of a flat netlist from the activity of its nets.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="activity of the netlist's nets")
    parser.add_argument("--scope", required=True, help="instance path of the design, dot separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.index("module ")
    body = text[start:text.index("endmodule", start)]
    widths = {plain(match.group(4)): (int(match.group(2)), int(match.group(3))) for match in BUS.finditer(body)}

    cells = 0
    pins = 0
    missing = set()
    scope = args.scope.split(".")
    head, records = read_records(args.saif, scope)
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        name = plain(match.group(5))
        if match.group(2):
            ports.update(bits(name, widths))
        else:
            ports.add(name)
    with open(args.out, "w") as out:
        out.writelines(head)
        for name in scope:
            out.write("(INSTANCE %s\n" % saif_name(name))
        for match in INSTANCE.finditer(body):
            master, instance, connections = match.group(1), plain(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            rows = []
            for pin, expression in CONNECTION.findall(connections):
                nets = bits(expression, widths)
                for index, net in enumerate(nets):
                    pin_name = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - index)
                    record = records.get(net)
                    if record is None:
                        missing.add(net)
                        continue
                    rows.append("(%s %s)\n" % (saif_name(pin_name), record))
            if rows:
                out.write("(INSTANCE %s\n(NET\n" % saif_instance(instance))
                out.writelines(rows)
                out.write(")\n)\n")
                cells += 1
                pins += len(rows)
        out.write("(NET\n")
        for port in sorted(ports & set(records)):
            out.write("(%s %s)\n" % (saif_name(port), records[port]))
        out.write(")\n")
        out.write(")\n" * (len(scope) + 1))
    print("saif pins: %d pins of %d instances from %d net records, %d nets without a record"
          % (pins, cells, len(records), len(missing)))
    if not records:
        print("saif pins: no records in scope %s" % args.scope)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
