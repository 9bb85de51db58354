#!/usr/bin/env python3
"""Checks the placed top against its floorplan targets."""
import argparse
import re
import sys

MAX_CHANNEL_UM = 10.0
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
ORIENT_R0 = "N"
ORIENT_MX = "FS"


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def section(text, name):
    match = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_lef_blocks(path):
    blocks = {}
    text = open(path).read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        if re.search(r"CLASS\s+BLOCK", body) and size:
            blocks[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return blocks


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = []
    for match in re.finditer(
            r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+(?:\s+\S+)?)*?\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS")):
        name, master, _, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    pins = []
    for block in re.split(r"\n\s*-\s+", section(text, "PINS"))[1:]:
        name = block.split()[0]
        use = re.search(r"\+\s+USE\s+(\S+)", block)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block)
        pins.append({
            "name": name,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "box": [int(v) / units for v in layer.groups()[1:]] if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        })
    nets = wiring_layers(section(text, "NETS"))
    special = wiring_layers(section(text, "SPECIALNETS"))
    return die, components, rows, pins, nets, special


def wiring_layers(text):
    """{net: (use, layers of its wires)} of a NETS or SPECIALNETS section."""
    found = {}
    for block in re.split(r"\n\s*-\s+", text)[1:]:
        name = block.split()[0]
        use = re.search(r"\+\s+USE\s+(\S+)", block)
        layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+(\w+)", block))
        layers |= set(re.findall(r"\+\s+RECT\s+(\w+)", block))
        found[name] = (use.group(1) if use else "SIGNAL", layers)
    return found


def read_guide_layers(path):
    layers = set()
    for line in open(path):
        fields = line.split()
        if len(fields) == 5:
            layers.add(fields[4])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or routed DEF of fvs_top")
    parser.add_argument("--tile-lef", required=True, help="abstract of fvs_tile")
    parser.add_argument("--tile", default="fvs_tile", help="master name of the tile")
    parser.add_argument("--guide", help="global route guides, for the signal layers")
    parser.add_argument("--grid", type=float, default=0.001, help="manufacturing grid in um")
    args = parser.parse_args()

    results = Results()
    blocks = read_lef_blocks(args.tile_lef)
    if args.tile not in blocks:
        print(f"FAIL lef: no block {args.tile} in {args.tile_lef}")
        print("0 passed, 1 failed")
        return 1
    tile_width, tile_height = blocks[args.tile]
    die, components, rows, pins, nets, special = read_def(args.def_file)
    die_left, die_bottom, die_right, die_top = die

    # TILES
    tiles = [c for c in components if c[1] == args.tile]
    results.check("tile count", len(tiles) == 6, f"{len(tiles)} instances of {args.tile}")
    if len(tiles) != 6:
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    tiles.sort(key=lambda c: (c[3], c[2]))
    lower = sorted(tiles[:3], key=lambda c: c[2])
    upper = sorted(tiles[3:], key=lambda c: c[2])

    for name, row, orient in (("lower row", lower, ORIENT_R0), ("upper row", upper, ORIENT_MX)):
        found = [c[4] for c in row]
        results.check(f"{name} orientation", all(o == orient for o in found),
                      f"{', '.join(f'{c[0]} {c[4]}' for c in row)} (want {orient})")
        heights = {round(c[3], 3) for c in row}
        results.check(f"{name} aligned", len(heights) == 1, f"y {sorted(heights)}")

    columns = [abs(a[2] - b[2]) < 1e-6 for a, b in zip(lower, upper)]
    results.check("tile columns", all(columns),
                  "; ".join(f"{a[0]} x {a[2]:.3f}, {b[0]} x {b[2]:.3f}" for a, b in zip(lower, upper)))

    off_grid = [c[0] for c in tiles if abs(round(c[2] / args.grid) * args.grid - c[2]) > 1e-9
                or abs(round(c[3] / args.grid) * args.grid - c[3]) > 1e-9]
    results.check("manufacturing grid", not off_grid,
                  f"every tile origin on {args.grid} um" if not off_grid else f"off grid: {', '.join(off_grid)}")

    # CHANNELS
    lower_top = max(c[3] for c in lower) + tile_height
    upper_bottom = min(c[3] for c in upper)
    channels = [(f"spine beside {b[0]}", b[3] - (a[3] + tile_height)) for a, b in zip(lower, upper)]
    for name, row in (("lower", lower), ("upper", upper)):
        for left, right in zip(row, row[1:]):
            channels.append((f"gap {left[0]} to {right[0]}", right[2] - (left[2] + tile_width)))
    channels.append(("south edge", max(c[3] for c in lower) - die_bottom))
    channels.append(("north edge", die_top - (min(c[3] for c in upper) + tile_height)))
    channels.append(("east edge", die_right - (max(c[2] for c in tiles) + tile_width)))

    # The west column is where rows beside the tiles end.
    beside = [r for r in rows if r[1] < lower_top - 1e-6 or r[1] >= upper_bottom - 1e-6]
    beside = [r for r in beside if r[0] < min(c[2] for c in tiles)]
    if beside:
        column_edge = max(r[2] for r in beside)
        results.check("west column", column_edge > die_left, f"rows beside the tiles end at x {column_edge:.3f}")
        channels.append(("west column to tiles", min(c[2] for c in tiles) - column_edge))
    else:
        results.check("west column", False, "no rows beside the tiles")
    for name, width in channels:
        results.check(f"channel {name}", 0.0 <= width <= MAX_CHANNEL_UM + 1e-6,
                      f"{width:.3f} um (limit {MAX_CHANNEL_UM:.0f})")

    # PINS
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
    unplaced = [p["name"] for p in signal_pins if p["at"] is None or p["box"] is None]
    results.check("pins placed", not unplaced and signal_pins,
                  f"{len(signal_pins)} signal pins" + (f", unplaced: {' '.join(unplaced[:5])}" if unplaced else ""))
    away = [p["name"] for p in signal_pins if p["at"] and p["box"]
            and abs(p["at"][0] + min(p["box"][0], p["box"][2]) - die_left) > 1e-6]
    results.check("pins on the west edge", not away,
                  "all at x %.3f" % die_left if not away else f"{len(away)} elsewhere, such as {' '.join(away[:5])}")
    layers = {p["layer"] for p in signal_pins if p["layer"]}
    results.check("pin layers", layers <= SIGNAL_LAYERS, f"{' '.join(sorted(layers))}")

    # LAYERS
    signal_wires = set()
    for use, wire_layers in nets.values():
        signal_wires |= wire_layers
    for name, (use, wire_layers) in special.items():
        if use not in ("POWER", "GROUND"):
            signal_wires |= wire_layers
    results.check("signal wires in the DEF", signal_wires <= SIGNAL_LAYERS,
                  f"layers {' '.join(sorted(signal_wires)) or 'none yet'}")
    supply_top = set()
    for use, wire_layers in special.values():
        if use in ("POWER", "GROUND"):
            supply_top |= wire_layers & SUPPLY_ONLY_LAYERS
    results.check("mesh on M8 and M9", supply_top == SUPPLY_ONLY_LAYERS,
                  f"supply wires on {' '.join(sorted(supply_top)) or 'neither'}")
    if args.guide:
        guide_layers = read_guide_layers(args.guide)
        results.check("signal routes", guide_layers and guide_layers <= SIGNAL_LAYERS,
                      f"guides on {' '.join(sorted(guide_layers))}")

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
