#!/usr/bin/env python3
import argparse
import os
import pathlib
import re

THRESHOLDS = ("R", "L", "SL")
SUFFIX = re.compile(r"_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(description="Cell models of every threshold voltage for gate-level simulation.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The platform ships behavioural models of RVT only. The other threshold
    # voltages share their function, so each file is renamed into a copy per
    # threshold. The UDPs carry include guards and are defined once.
    source = pathlib.Path(arguments.platform) / "verilog" / "stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for threshold in THRESHOLDS:
        for path in files:
            text = SUFFIX.sub("_ASAP7_75t_" + threshold, path.read_text())
            target = out / ("%s_%s" % (threshold, path.name.replace("_RVT_", "_")))
            target.write_text(text)
            written.append(target.resolve())
    (out / "cells.f").write_text("".join("%s\n" % path for path in written))
    print("cells: %d files in %s" % (len(written), out))


if __name__ == "__main__":
    main()
