#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, module, ports):
    start = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_ports: no module {module}")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    names = [name.strip() for name in header.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {module} has no port {', '.join(missing)}")
    header = ",\n    ".join(name for name in names if name not in ports)

    # The port stays as a wire, so that its drivers keep a net.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is declared {count} times as an output of {module}")

    return text[:start.end()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with some outputs of one module turned into wires, for outputs that the "
        "reference leaves out, such as scan chains stitched in layout.")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.module, args.port))


if __name__ == "__main__":
    main()
