#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ORIENT_FLIPS_X = {"FN", "S"}        # orientations that mirror a macro east-west
UPRIGHT = {"N", "FN"}               # R0 and MY in DEF's names


def read_tcl_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    """Size, class and signal pin boxes of each macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin_use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin_use = "SIGNAL"
            elif words[0] == "USE" and pin_use is not None:
                pin_use = words[1]
            elif words[0] == "RECT" and pin_use == "SIGNAL":
                macros[name]["pins"].append([float(value) for value in words[1:5]])
            elif words[0] in ("OBS", "END") and len(words) == 1:
                pin_use = None
            elif words[0] == "END" and words[1] == name:
                name = None
    return macros


def transform(box, origin, orient):
    """A pin box of a DEF port, placed at origin with the given orientation."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        if orient == "N":
            turned.append((x, y))
        elif orient == "S":
            turned.append((-x, -y))
        elif orient == "FN":
            turned.append((-x, y))
        elif orient == "FS":
            turned.append((x, -y))
        elif orient == "E":
            turned.append((y, -x))
        elif orient == "W":
            turned.append((-y, x))
        elif orient == "FE":
            turned.append((y, x))
        else:
            turned.append((-y, -x))
    xs = [origin[0] + x for x, _ in turned]
    ys = [origin[1] + y for _, y in turned]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "x": int(x) / units,
                               "y": int(y) / units, "orient": orient})

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s+PORT", entry)[1:] or [entry]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *box in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    port):
                placed = transform([int(value) for value in box], origin, place.group(3))
                shapes.append((layer, [value / units for value in placed]))
        pins.append({"name": head.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": shapes})

    wire_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "wire_layers": wire_layers}


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name).group(1))


def main():
    root = Path(__file__).resolve().parents[1]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    parser = argparse.ArgumentParser(description="Checks a placed tile against the floorplan targets.")
    parser.add_argument("--def", dest="def_file", default=root / "build/fvs_tile/3_place.def")
    parser.add_argument("--settings", default=root / "flow/tile/settings.tcl")
    parser.add_argument("--layers", default=root / "flow/common/layers.tcl")
    parser.add_argument("--lef", nargs="+", default=[
        str(platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
    ] + [str(platform / "fakeram_256x128.lef")])
    parser.add_argument("--tolerance", type=float, default=4.0,
                        help="points of utilization either side of the target")
    args = parser.parse_args()

    settings = read_tcl_settings(args.settings)
    layers = read_tcl_settings(args.layers)
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    grid = 0.0015
    results = []

    def record(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    die_x1, die_y1, die_x2, die_y2 = design["die"]
    margin = float(settings["core_margin"])
    core = (die_x1 + margin, die_y1 + margin, die_x2 - margin, die_y2 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # UTILIZATION
    srams = [component for component in design["components"]
             if lef.get(component["master"], {}).get("class") == "BLOCK"]
    used = sum(lef[component["master"]]["size"][0] * lef[component["master"]]["size"][1]
               for component in design["components"]
               if component["master"] in lef and lef[component["master"]]["class"] != "CORE SPACER")
    unknown = sorted({component["master"] for component in design["components"] if component["master"] not in lef})
    target = 100 * float(settings["target_utilization"])
    utilization = 100 * used / core_area
    sram_height = max((lef[sram["master"]]["size"][1] for sram in srams), default=0.0)
    row_height = float(settings["row_height"])
    at_sram_height = (core[3] - core[1]) - sram_height < row_height
    if at_sram_height and utilization < target:
        passed = True
        why = "below target, core held at the SRAM height"
    else:
        passed = abs(utilization - target) <= args.tolerance and not unknown
        why = f"within {args.tolerance:g} points" if passed else f"more than {args.tolerance:g} points off"
    if unknown:
        why += f"; masters missing from LEF: {' '.join(unknown)}"
    record("utilization", passed, f"{utilization:.1f} % of the core against {target:.0f} %, {why}")

    # OUTLINE
    aspect = (die_x2 - die_x1) / (die_y2 - die_y1)
    wanted = float(settings["outline_aspect"])
    record("outline", abs(aspect - wanted) <= 0.005 * wanted,
           f"{die_x2 - die_x1:.3f} x {die_y2 - die_y1:.3f} um, {aspect:.4f}:1 against {wanted:g}:1")

    # SRAMS
    record("sram count", len(srams) == 3, f"{len(srams)} macros of class BLOCK")
    middle = (die_x1 + die_x2) / 2
    bad_orient = [f"{sram['name']} {sram['orient']}" for sram in srams if sram["orient"] not in UPRIGHT]
    record("srams upright", not bad_orient, "all R0 or MY" if not bad_orient else "rotated: " + ", ".join(bad_orient))

    facing = []
    for sram in srams:
        width = lef[sram["master"]]["size"][0]
        pins = lef[sram["master"]]["pins"]
        pins_west = sum((box[0] + box[2]) / 2 for box in pins) / max(len(pins), 1) < width / 2
        if sram["orient"] in ORIENT_FLIPS_X:
            pins_west = not pins_west
        wants_west = sram["x"] + width / 2 > middle
        if pins_west != wants_west:
            facing.append(sram["name"])
    record("srams face the logic", not facing,
           "pins of west SRAMs face east and of east ones west" if not facing else "facing away: " + ", ".join(facing))

    # The core is taller than the SRAMs once the cells need more than the
    # SRAM's height at 66%; the SRAMs then sit on the bottom edge alone.
    not_flush = []
    for sram in srams:
        height = lef[sram["master"]]["size"][1]
        at_bottom = abs(sram["y"] - core[1]) < row_height
        at_top = abs(sram["y"] + height - core[3]) < row_height
        core_at_sram_height = core[3] - core[1] - height < row_height
        if not at_bottom or (core_at_sram_height and not at_top):
            not_flush.append(f"{sram['name']} {sram['y']:.3f}..{sram['y'] + height:.3f}")
    record("srams flush with the core edges", not not_flush,
           f"core {core[1]:.3f}..{core[3]:.3f} um" + ("" if not not_flush else "; off: " + ", ".join(not_flush)))

    spans = sorted((sram["x"], sram["x"] + lef[sram["master"]]["size"][0]) for sram in srams)
    channel = float(settings["pin_channel"])
    gaps = [right[0] - left[1] for left, right in zip(spans, spans[1:])]
    wide = [gap for gap in gaps if gap > channel + grid]
    at_ends = (bool(spans) and abs(spans[0][0] - core[0]) <= grid and abs(spans[-1][1] - core[2]) <= grid
               and len(wide) == 1)
    record("srams at the two ends", at_ends,
           "gaps " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um; the logic is {'one piece' if len(wide) == 1 else 'split'}")

    min_row = float(settings["row_min_width"])
    short = [row for row in design["rows"] if row[2] < min_row - grid]
    record("rows", not short, f"{len(design['rows'])} rows, {len(short)} shorter than {min_row:g} um")

    # PINS
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    off_north = [pin["name"] for pin in signal_pins
                 if not pin["shapes"] or any(abs(box[3] - die_y2) > grid for _, box in pin["shapes"])]
    record("signal pins north", not off_north,
           f"{len(signal_pins)} pins" + ("" if not off_north else "; elsewhere: " + " ".join(off_north[:8])))

    supply_layer = layers["supply_pin_layer"]
    supply_pins = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {layer for pin in supply_pins for layer, _ in pin["shapes"]}
    nets = {pin["use"] for pin in supply_pins}
    record("supply pins", supply_layers == {supply_layer} and nets == {"POWER", "GROUND"},
           f"layers {' '.join(sorted(supply_layers)) or 'none'} for {' '.join(sorted(nets)) or 'no net'}")

    # ROUTING LAYERS
    low, high = (layer_number(name) for name in layers["signal_layers"].split("-"))
    pin_layers = {layer_number(layer) for pin in signal_pins for layer, _ in pin["shapes"]}
    wires = {layer_number(layer) for layer in design["wire_layers"]}
    above = sorted(layer for layer in pin_layers | wires if layer > 6)
    record("signal layers", low >= 1 and high == 6 and not above,
           f"set to {layers['signal_layers']}, pins on "
           + " ".join(f"M{layer}" for layer in sorted(pin_layers))
           + ("" if not above else "; above M6: " + " ".join(f"M{layer}" for layer in above)))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
