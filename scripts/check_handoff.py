#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import hashlib
import os
import re
import shutil
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("fvs_tile", "fvs_top")
CORNERS = ("slow", "fast", "typical")
TIMED_CORNERS = ("slow", "fast")
TOLERANCE_PS = 1.0
PARTS = ("manifest", "pins", "lef", "timing", "gds")

# The SRAM has no layout, so its cell stays a reference without a definition.
WITHOUT_LAYOUT = {"fakeram_256x128"}

# Fill and tap cells have no Liberty model, and the timer links them as black
# boxes.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")

# Two timers read the hand-off back. sta times each level in each mode that
# is handed off, one corner a session as sign-off does, and passes where no
# end fails; its figures are printed beside the flow's final report and held
# to no bound, since the two timers differ by design: the flow's adds delay
# where inputs of one gate switch together, and its final report loads the
# three corners at once. The flow's own timer then reads the hand-off's
# netlist, SPEF, views and the flow's SDC with the three corners loaded, as
# the final report does, and is held to that report within the tolerance at
# every corner, so that a view that differs from the layout shows.
FLOW_CORNERS = "slow fast typical"
SESSIONS = [("sta", "fvs_top", mode, corner) for mode in ("flow", "func", "shift") for corner in TIMED_CORNERS] + \
           [("sta", "fvs_tile", mode, corner) for mode in ("func", "shift") for corner in TIMED_CORNERS] + \
           [("flow", level, "flow", FLOW_CORNERS) for level in LEVELS]


class Results:
    def __init__(self):
        self.items = []

    def add(self, part, name, passed, text):
        self.items.append((part, name, passed))
        print("%s %-8s %-30s %s" % ("PASS" if passed else "FAIL", part, name, text), flush=True)

    @staticmethod
    def note(part, text):
        print("NOTE %-8s %s" % (part, text), flush=True)

    def failed(self):
        return [item for item in self.items if not item[2]]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# LIBERTY
# Groups are found by brace matching: a group is NAME (ARGUMENT) { ... }.
GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^()\"]*)\"?\s*\)\s*\{")


def brace_map(text):
    closing, stack = {}, []
    for index, char in enumerate(text):
        if char == "{":
            stack.append(index)
        elif char == "}":
            closing[stack.pop()] = index
    return closing


def groups(text, closing, start, end, name):
    position = start
    while True:
        match = GROUP.search(text, position, end)
        if not match:
            return
        close = closing[match.end() - 1]
        if match.group(1) == name:
            yield match.group(2), match.end(), close
        position = close + 1


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    closing = brace_map(text)
    library = next(groups(text, closing, 0, len(text), "library"))
    cells = list(groups(text, closing, library[1], library[2], "cell"))
    if len(cells) != 1:
        raise ValueError("%s holds %d cells, not one" % (path, len(cells)))
    cell, start, end = cells[0]
    pins, supplies, tree = {}, set(), {}
    containers = [(start, end)] + [(body, close) for _, body, close in groups(text, closing, start, end, "bus")]
    for body_start, body_end in containers:
        for pin, body, close in groups(text, closing, body_start, body_end, "pin"):
            direction = re.search(r"\bdirection\s*:\s*(\w+)", text[body:close])
            pins[pin] = direction.group(1).lower() if direction else "none"
            for _, timing, timing_end in groups(text, closing, body, close, "timing"):
                kind = re.search(r"timing_type\s*:\s*(\w+)_clock_tree_path", text[timing:timing_end])
                if kind:
                    values = [float(value) for row in re.findall(r"values\s*\(([^)]*)\)", text[timing:timing_end])
                              for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", row)]
                    low, high = tree.get(pin, (None, None))
                    if kind.group(1) == "min":
                        low = min(values) if low is None else min(low, min(values))
                    else:
                        high = max(values) if high is None else max(high, max(values))
                    tree[pin] = (low, high)
    for supply, _, _ in groups(text, closing, start, end, "pg_pin"):
        supplies.add(supply)
    return {"cell": cell, "pins": pins, "supplies": supplies, "tree": tree}


# NETLISTS
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", re.M)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return ["%s[%d]" % (name, index) for index in range(low, high + 1)]


def module_ports(path, module):
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise ValueError("%s has no module %s" % (path, module))
    end = text.find("endmodule", start.end())
    ports = {}
    for match in PORT.finditer(text, start.end(), end):
        for bit in bits(match.group(4), match.group(2), match.group(3)):
            ports[bit] = match.group(1)
    return ports, text


def instance_widths(text, master):
    found = {}
    for match in re.finditer(r"^\s*%s\s+(\\\S+|\S+)\s*\(" % re.escape(master), text, re.M):
        end = text.find(");", match.end())
        body = text[match.end():end + 1]
        widths = {}
        for port in re.finditer(r"\.(\w+)\s*\(", body):
            depth, index = 1, port.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            connection = body[port.end():index - 1].strip()
            if connection.startswith("{"):
                widths[port.group(1)] = len([item for item in connection.strip("{}").split(",") if item.strip()])
            else:
                widths[port.group(1)] = 1
        found[match.group(1)] = widths
    return found


def bus_widths(pins):
    widths = {}
    for pin in pins:
        widths[re.sub(r"\[\d+\]$", "", pin)] = widths.get(re.sub(r"\[\d+\]$", "", pin), 0) + 1
    return widths


def compare(expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    words = []
    for label, names in (("missing", missing), ("extra", extra), ("other direction", turned)):
        if names:
            words.append("%s %s" % (label, " ".join(names[:5]) + (" and %d more" % (len(names) - 5) if len(names) > 5
                                                                  else "")))
    return words


# PARTS
def check_manifest(root, results):
    path = root / "manifest.csv"
    if not path.is_file():
        results.add("manifest", "present", False, "%s is missing" % path)
        return
    rows = list(csv.DictReader(open(path)))
    wrong = []
    for row in rows:
        file = root / row["file"]
        if not file.is_file():
            wrong.append("%s missing" % row["file"])
        elif file.stat().st_size != int(row["bytes"]) or sha256(file) != row["sha256"]:
            wrong.append("%s differs" % row["file"])
    results.add("manifest", "files", not wrong, "%d of %d files missing or changed%s" % (
        len(wrong), len(rows), ": " + ", ".join(wrong) if wrong else ""))
    listed = {row["file"] for row in rows}
    unlisted = sorted(str(file.relative_to(root)) for level in LEVELS if (root / level).is_dir()
                      for file in (root / level).rglob("*") if file.is_file() and
                      str(file.relative_to(root)) not in listed)
    results.add("manifest", "complete", not unlisted, "%d files of the hand-off are not listed%s" % (
        len(unlisted), ": " + ", ".join(unlisted) if unlisted else ""))
    unsigned = [row["file"] for row in rows if row["signoff"] == "not signed off"]
    commits = sorted({"%s (%s)" % (row["commit"][:12], row["tree"]) for row in rows})
    results.note("manifest", "commit %s; %d of %d files not signed off%s" % (
        ", ".join(commits), len(unsigned), len(rows), ": " + ", ".join(unsigned) if unsigned else ""))


def check_pins(root, results, data):
    for level in LEVELS:
        try:
            ports, text = module_ports(root / level / ("%s.v" % level), level)
        except (OSError, ValueError) as error:
            results.add("pins", "%s netlist" % level, False, str(error))
            continue
        data.setdefault("ports", {})[level] = ports
        data.setdefault("netlists", {})[level] = text
        for corner in CORNERS:
            name = "%s_%s.lib" % (level, corner)
            try:
                liberty = read_liberty(root / level / name)
            except (OSError, ValueError, StopIteration, KeyError, IndexError) as error:
                results.add("pins", name, False, "unreadable: %s" % error)
                continue
            data.setdefault("liberty", {})[name] = liberty
            words = compare(ports, liberty["pins"])
            if liberty["cell"] != level:
                words.append("cell %s" % liberty["cell"])
            if liberty["supplies"] != {"VDD", "VSS"}:
                words.append("supplies %s" % " ".join(sorted(liberty["supplies"])))
            results.add("pins", name, not words, "; ".join(words) or "%d pins as in %s.v, VDD and VSS" % (
                len(ports), level))
            for pin, (low, high) in sorted(liberty["tree"].items()):
                results.note("pins", "%s %s insertion %.1f to %.1f ps" % (name, pin, low or 0.0, high or 0.0))

    # The tiles as the top's netlist connects them, against each view.
    top = data.get("netlists", {}).get("fvs_top")
    if top is None:
        return
    instances = instance_widths(top, "fvs_tile")
    for corner in CORNERS:
        liberty = data.get("liberty", {}).get("fvs_tile_%s.lib" % corner)
        if liberty is None:
            continue
        widths = bus_widths(liberty["pins"])
        wrong = ["%s.%s (%d bits, view %s)" % (instance, port, width, widths.get(port, "none"))
                 for instance, connections in sorted(instances.items())
                 for port, width in sorted(connections.items()) if widths.get(port) != width]
        good = len(instances) == 6 and not wrong
        results.add("pins", "fvs_top tiles, %s view" % corner, good, "%d tiles%s" % (
            len(instances), "; " + ", ".join(wrong[:5]) if wrong else ", every connection as wide as its pin"))


def check_lef(root, results, data, openroad, work):
    abstracts = [str((root / level / ("%s.lef" % level)).resolve()) for level in LEVELS]
    log = work / "abstracts.log"
    run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "flow/handoff/abstracts.tcl"], cwd=ROOT,
                         env=dict(os.environ, READBACK_ABSTRACTS=" ".join(abstracts)), capture_output=True, text=True)
    text = run.stdout + run.stderr
    log.write_text(text)
    complaints = [line for line in text.splitlines() if re.search(r"\[(WARNING|ERROR)|^Error", line)]
    results.add("lef", "load", run.returncode == 0 and not complaints, "exit %d, %d warnings and errors%s" % (
        run.returncode, len(complaints), ": " + complaints[0] if complaints else ""))
    macros, pins = {}, {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["abstract"]:
            macros[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[:1] == ["pin"] and len(words) >= 6:
            box = [float(value) for value in words[6:10]]
            pins.setdefault(words[1], {})[words[2]] = (words[3].lower(), words[4], words[5], box)
    data["abstracts"] = macros
    for level in LEVELS:
        if level not in macros:
            results.add("lef", level, False, "no macro %s was read" % level)
            continue
        kind, width, height = macros[level]
        signals = {name: pin[0] for name, pin in pins[level].items() if pin[1] in ("SIGNAL", "CLOCK")}
        supplies = sorted("%s %s" % (name, pin[1]) for name, pin in pins[level].items()
                          if pin[1] in ("POWER", "GROUND"))
        words = compare(data.get("ports", {}).get(level, {}), signals)
        if kind != "BLOCK":
            words.append("class %s" % kind)
        if supplies != ["VDD POWER", "VSS GROUND"]:
            words.append("supply pins %s" % ", ".join(supplies))
        outside = [name for name, pin in pins[level].items() if len(pin[3]) != 4 or pin[3][0] < 0 or pin[3][1] < 0
                   or pin[3][2] > width + 1e-6 or pin[3][3] > height + 1e-6]
        if outside:
            words.append("pins without shapes or outside the outline: %s" % " ".join(sorted(outside)[:5]))
        layers = sorted({layer for pin in pins[level].values() for layer in pin[2].split(",")})
        results.add("lef", level, not words, "; ".join(words) or "%s %.3f x %.3f um, %d signal pins as in %s.v, "
                    "VDD and VSS, pins on %s" % (kind, width, height, len(signals), level, " ".join(layers)))


def timing_session(root, work, timers, timer, level, mode, corners):
    views = root / level
    sdc = ROOT / "constraints" / ("%s_flow.sdc" % level) if mode == "flow" else views / "constraints" / (
        "%s_%s.sdc" % (level, mode))
    env = dict(os.environ, READBACK_LEVEL=level, READBACK_MODE=mode, READBACK_CORNERS=corners,
               READBACK_VIEWS=str(views.resolve()), READBACK_SDC=str(sdc.resolve()),
               READBACK_REPORTS=str((work / "timing" / timer).resolve()),
               READBACK_TILE_VIEWS=str((root / "fvs_tile").resolve()), READBACK_LEF="1" if timer == "flow" else "0",
               READBACK_SDC_FIRST="1" if timer == "flow" else "0")
    command = [timers[timer]] + (["-no_splash", "-threads", "1"] if timer == "sta" else []) + \
        ["-exit", "flow/handoff/readback.tcl"]
    run = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True)
    log = work / "timing" / timer / ("%s_%s_%s.log" % (level, mode, corners.replace(" ", "_")))
    log.write_text(run.stdout + run.stderr)
    return run.returncode, run.stdout + run.stderr


def flow_figures(path):
    figures = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            match = re.match(r"(\w+)\s+(setup|hold)\s+worst\s+(-?[\d.]+)", line)
            if match:
                figures[(match.group(1), match.group(2))] = float(match.group(3))
    return figures


def session_key(timer, level, mode, corners):
    return "/".join((timer, level, mode, corners.replace(" ", "+")))


def check_timing(root, results, timers, work, jobs, only):
    for timer in ("sta", "flow"):
        (work / "timing" / timer).mkdir(parents=True, exist_ok=True)
    sessions = [session for session in SESSIONS if not only or session_key(*session) in only]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = {session: pool.submit(timing_session, root, work, timers, *session) for session in sessions}
    for (timer, level, mode, corners), future in runs.items():
        code, text = future.result()
        bare = re.search(r"^readback parasitics: (\d+) loaded drivers without", text, re.M)
        boxes = sorted({box for box in re.findall(r"module (\S+) not found", text) if not PHYSICAL.match(box)})
        flow = flow_figures(root / "reports" / ("%s_6_final_slack.rpt" % level))
        for corner in corners.split():
            name = "%s %s %s%s" % (level, mode, corner, " (flow's timer)" if timer == "flow" else "")
            summary = re.search(r"^readback %s %s %s: setup (\S+) ps, hold (\S+) ps,\s+(\d+) and (\d+) failing ends"
                                % (level, mode, corner), text, re.M)
            if code or not summary or not bare:
                tail = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
                results.add("timing", name, False, "exit %d, no summary: %s" % (code, tail[0]))
                continue
            try:
                setup, hold = float(summary.group(1)), float(summary.group(2))
            except ValueError:
                results.add("timing", name, False, "unparsed figures: %s" % summary.group(0))
                continue
            failing = int(summary.group(3)) + int(summary.group(4))
            words = []
            if int(bare.group(1)):
                words.append("%s loaded drivers without parasitics" % bare.group(1))
            if boxes:
                words.append("black boxes %s" % " ".join(boxes))
            if failing:
                words.append("%d failing ends" % failing)
            against = ""
            if mode in ("flow", "func") and (corner, "setup") in flow and (corner, "hold") in flow:
                setup_delta, hold_delta = setup - flow[(corner, "setup")], hold - flow[(corner, "hold")]
                against = ", flow's final report %+.1f and %+.1f ps (%.1f, %.1f)" % (
                    flow[(corner, "setup")], flow[(corner, "hold")], setup_delta, hold_delta)
                if timer == "flow" and max(abs(setup_delta), abs(hold_delta)) > TOLERANCE_PS:
                    words.append("%.1f ps from the flow's final report, more than %.0f ps" % (
                        max(setup_delta, hold_delta, key=abs), TOLERANCE_PS))
            elif timer == "flow":
                words.append("no figures of %s in the flow's final report" % corner)
            results.add("timing", name, not words, "setup %+.1f ps, hold %+.1f ps%s%s" % (
                setup, hold, against, "; " + "; ".join(words) if words else ""))


def gds_summary(path, level):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    empty = sorted(cell.name for cell in layout.each_cell() if not cell.is_ghost_cell() and cell.is_empty())
    summary = {"tops": tops, "ghosts": ghosts, "empty": empty, "cells": layout.cells()}
    top = layout.cell(level)
    if top is not None:
        box = top.dbbox()
        summary["outline"] = (box.left, box.bottom, box.right, box.top)
        references = {}
        for cell in layout.each_cell():
            for instance in cell.each_inst():
                child = layout.cell(instance.cell_index).name
                count = instance.na * instance.nb if instance.is_regular_array() else 1
                references[child] = references.get(child, 0) + count
        summary["references"] = references
    tile = layout.cell("fvs_tile")
    if tile is not None:
        shapes = {}
        for layer in layout.layer_indexes():
            count = tile.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                shapes["%d/%d" % (info.layer, info.datatype)] = count
        children = {}
        for instance in tile.each_inst():
            child = layout.cell(instance.cell_index).name
            children[child] = children.get(child, 0) + 1
        summary["tile"] = {"shapes": shapes, "children": children, "instances": 0}
        if top is not None and level == "fvs_top":
            summary["tile"]["instances"] = sum(1 for instance in top.each_inst()
                                               if instance.cell_index == tile.cell_index())
    return summary


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def check_gds(root, results):
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        results.add("gds", "klayout", False, "no klayout module in %s; run with $PYTHON_EXE" % sys.executable)
        return
    summaries = {}
    for level in LEVELS:
        path = root / level / ("%s.gds" % level)
        try:
            summary = gds_summary(path, level)
        except (OSError, RuntimeError) as error:
            results.add("gds", "%s cells" % level, False, "unreadable: %s" % error)
            continue
        summaries[level] = summary
        words = []
        if summary["tops"] != [level]:
            others = [name for name in summary["tops"] if name != level]
            words.append("top cells %s" % " ".join(sorted(set(summary["tops"]) & {level}) + others[:3]) +
                         (" and %d more" % (len(others) - 3) if len(others) > 3 else ""))
        missing = [name for name in summary["ghosts"] if name not in WITHOUT_LAYOUT]
        if missing:
            words.append("referenced but not defined: %s" % " ".join(missing[:5]))
        if summary["empty"]:
            words.append("empty: %s" % " ".join(summary["empty"][:5]))
        allowed = ", ".join("%s (%d references)" % (name, summary.get("references", {}).get(name, 0))
                            for name in summary["ghosts"] if name in WITHOUT_LAYOUT)
        results.add("gds", "%s cells" % level, not words, "; ".join(words) or "%d cells, every one defined and not "
                    "empty but %s, which has no layout" % (summary["cells"], allowed or "none"))

        size = lef_size(root / level / ("%s.lef" % level))
        outline = summary.get("outline")
        good = size is not None and outline is not None and abs(outline[0]) < 1e-6 and abs(outline[1]) < 1e-6 and \
            abs(outline[2] - size[0]) < 1e-6 and abs(outline[3] - size[1]) < 1e-6
        results.add("gds", "%s outline" % level, good, "GDS %s, LEF %s" % (
            "(%.3f, %.3f) to (%.3f, %.3f) um" % outline if outline else "none",
            "%.3f x %.3f um" % size if size else "none"))

    # The tile as merged into the top's GDS, against the tile's own.
    if "fvs_tile" in summaries and "fvs_top" in summaries:
        own, merged = summaries["fvs_tile"].get("tile"), summaries["fvs_top"].get("tile")
        words = []
        if merged is None or own is None:
            words.append("no fvs_tile cell")
        else:
            if merged["instances"] != 6:
                words.append("%d instances in fvs_top" % merged["instances"])
            if merged["shapes"] != own["shapes"]:
                words.append("shapes differ from the tile's GDS")
            if merged["children"] != own["children"]:
                words.append("cell instances differ from the tile's GDS")
        results.add("gds", "fvs_top tiles", not words, "; ".join(words) or "6 instances of fvs_tile, %d shapes and %d "
                    "cell instances as in the tile's GDS" % (sum(merged["shapes"].values()),
                                                             sum(merged["children"].values())))


def check(args):
    root, work = Path(args.root), Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    parts = args.parts.split(",") if args.parts else PARTS
    results, data = Results(), {}
    if "manifest" in parts:
        check_manifest(root, results)
    if "pins" in parts or "lef" in parts:
        check_pins(root, results, data)
    if "lef" in parts:
        check_lef(root, results, data, args.openroad, work)
    if "timing" in parts:
        check_timing(root, results, {"sta": args.sta, "flow": args.flow_timer}, work, args.jobs, args.sessions.split(",") if args.sessions else None)
    if "gds" in parts:
        check_gds(root, results)
    failed = results.failed()
    print("%d passed, %d failed" % (len(results.items) - len(failed), len(failed)))
    return 1 if failed else 0


# SELF-TEST
# Each case is a copy of the hand-off, linked file by file, with one file
# broken and its row of the manifest made to agree with it.
def mirror(root, copy, broken):
    if copy.exists():
        shutil.rmtree(copy)
    for file in root.rglob("*"):
        relative = file.relative_to(root)
        if not file.is_file() or relative.parts[0] not in LEVELS + ("reports",):
            continue
        target = copy / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if str(relative) != broken:
            target.symlink_to(file.resolve())
    return copy / broken


def agree(root, copy, broken):
    rows = list(csv.DictReader(open(root / "manifest.csv")))
    for row in rows:
        if row["file"] == broken:
            row["bytes"] = (copy / broken).stat().st_size
            row["sha256"] = sha256(copy / broken)
    with open(copy / "manifest.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def drop_pin(source, target, pin):
    text = Path(source).read_text()
    start = text.index('pin("%s")' % pin)
    closing = brace_map(text)
    close = closing[text.index("{", start)]
    line = text.rfind("\n", 0, start) + 1
    Path(target).write_text(text[:line] + text[close + 1:].lstrip(" \n"))


def move_figure(source, target, corner, side, step):
    lines = Path(source).read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        match = re.match(r"(%s\s+%s\s+worst\s+)(-?[\d.]+)" % (corner, side), line)
        if match:
            figure = "%.1f" % (float(match.group(2)) + step)
            lines[index] = match.group(1) + figure.rjust(len(match.group(2))) + line[match.end():]
            break
    else:
        raise ValueError("no %s %s figure in %s" % (corner, side, source))
    Path(target).write_text("".join(lines))


# GDS records: a length of two bytes, a type and a data type, then the data.
# A structure runs from BGNSTR (5) through STRNAME (6) to ENDSTR (7). The
# first structure that fits loses its body or, when emptied, keeps its name.
def break_gds(source, target, how):
    data = Path(source).read_bytes()
    kept, position, start, copied, victim, skipping = [], 0, 0, 0, None, False
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        if kind == 5:
            start = position
        elif kind == 6 and victim is None:
            label = data[position + 4:position + length].rstrip(b"\0").decode()
            if (how == "undefined" and label.startswith("SDFH")) or (how == "empty" and label == "fvs_tile"):
                victim, skipping = label, True
                kept.append(data[copied:start])
                if how == "empty":
                    kept.append(data[start:position + length])
        elif kind == 7 and skipping:
            if how == "empty":
                kept.append(data[position:position + length])
            copied, skipping = position + length, False
        position += length
    kept.append(data[copied:])
    Path(target).write_bytes(b"".join(kept))
    return victim


def self_test(args):
    root, work = Path(args.root), Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cases = [
        ("liberty", "fvs_tile/fvs_tile_slow.lib", "pin cfl_wave[10] taken out of the tile's slow view",
         "manifest,pins,lef,timing", "sta/fvs_top/flow/slow", "pins"),
        ("flow_report", "reports/fvs_top_6_final_slack.rpt", "the flow's slow setup figure of the top moved by 10 ps",
         "manifest,timing", session_key("flow", "fvs_top", "flow", FLOW_CORNERS), "timing"),
        ("gds_undefined", "fvs_tile/fvs_tile.gds", "a standard cell's definition dropped from the tile's GDS",
         "manifest,gds", "", "gds"),
        ("gds_empty", "fvs_top/fvs_top.gds", "the tile's cell emptied in the top's GDS", "manifest,gds", "", "gds"),
    ]
    passed = 0
    for name, broken, what, parts, sessions, expected in cases:
        copy = work / name / "handoff"
        target = mirror(root, copy, broken)
        if name == "liberty":
            drop_pin(root / broken, target, "cfl_wave[10]")
        elif name == "flow_report":
            move_figure(root / broken, target, "slow", "setup", 10.0)
        else:
            what += " (%s)" % break_gds(root / broken, target, "undefined" if name == "gds_undefined" else "empty")
        agree(root, copy, broken)
        command = [sys.executable, str(Path(__file__).resolve()), "--sta", args.sta, "--openroad", args.openroad,
                   "--flow-timer", args.flow_timer,
                   "--jobs", str(args.jobs), "check", "--root", str(copy), "--work", str(work / name / "check"),
                   "--parts", parts]
        if sessions:
            command += ["--sessions", sessions]
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        (work / name / "check.log").write_text(run.stdout + run.stderr)
        failing = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        failing_parts = {line.split()[1] for line in failing}
        good = run.returncode != 0 and expected in failing_parts and "manifest" not in failing_parts
        passed += good
        print("self-test %s: %s, %s" % (name, what, "the check failed as it should" if good else
                                        "the check did not fail as it should (exit %d)" % run.returncode))
        for line in failing:
            print("  " + line)
    print("%d passed, %d failed" % (passed, len(cases) - passed))
    return 0 if passed == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description="Read-back of the hand-off views, and its self-test.")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--flow-timer", required=True, help="the layout flow's own timer, which wrote its final report")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions at once, one thread each")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check", help="read the hand-off back")
    run.add_argument("--root", required=True, help="hand-off folder, with manifest.csv")
    run.add_argument("--work", required=True, help="folder for logs and reports")
    run.add_argument("--parts", help="comma-separated, of %s" % ", ".join(PARTS))
    run.add_argument("--sessions", help="comma-separated TIMER/LEVEL/MODE/CORNERS timing sessions (corners joined by +), all by default")
    test = commands.add_parser("self-test", help="broken copies of the hand-off must fail the check")
    test.add_argument("--root", required=True)
    test.add_argument("--work", required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else self_test(args)


if __name__ == "__main__":
    sys.exit(main())
