#!/usr/bin/env python3
import argparse
import bisect
import csv
import json
import pathlib
import re
import struct
import sys
import zlib

NETS = ("VDD", "VSS")
SUPPLY_VOLTS = 0.7              # typical corner, TT at 0.7 V
LIMIT_PCT = 3.0                 # both levels together, at 1.25 times the virus power
VIRUS_MARGIN = 1.25
PIN_LAYER = "M7"                # the tile's supply pins
FEED_LAYER = "M8"               # the top's layer that lands on them


# DEF AND LEF

def def_sections(path):
    """Units, vias by layers, components and special wiring of a DEF."""
    units = 1000
    via_layers = {}
    components = {}
    special = {net: [] for net in NETS}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = None
                continue
            if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                continue
            if section == "VIAS" and words[0] == "-":
                layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
                if layers:
                    via_layers[words[1]] = {layers.group(1), layers.group(2)}
                else:
                    via_layers[words[1]] = set(re.findall(r"\+ RECT (\S+)", line))
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    components[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in NETS else None
                    continue
                if net is None:
                    continue
                via = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)\s*;?\s*$", line)
                if via and not via.group(3).startswith("("):
                    special[net].append((via.group(3), int(via.group(1)), int(via.group(2))))
    return units, via_layers, components, special


def lef_macro(path, name):
    """Size and supply pin rectangles by net and layer of one macro in a LEF."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in NETS else None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins.setdefault((pin, layer), []).append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            break
    if size is None:
        raise SystemExit("%s: no macro %s" % (path, name))
    return size, pins


def to_local(x, y, origin, orient, size):
    """A point of the top in the frame of a tile placed at origin."""
    dx, dy = x - origin[0], y - origin[1]
    width, height = size
    if orient == "N":
        return dx, dy
    if orient == "FS":
        return dx, height - dy
    if orient == "FN":
        return width - dx, dy
    if orient == "S":
        return width - dx, height - dy
    raise SystemExit("orientation %s of a tile is not handled" % orient)


def read_sources(path):
    """Feed points of the top from the [power] table that the layout writes."""
    text = pathlib.Path(path).read_text()
    points = {}
    for net in NETS:
        match = re.search(r"sources\.%s\s*=\s*\[(.*?)\n\]" % net, text, re.S)
        if not match:
            raise SystemExit("%s: no sources.%s" % (path, net))
        points[net] = [(layer, float(x), float(y)) for layer, x, y in
                       re.findall(r'\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]', match.group(1))]
    return points


# FEED POINTS

def feeds(args):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    units, via_layers, components, special = def_sections(args.top_def)
    size, pins = lef_macro(args.tile_lef, args.tile_master)
    tiles = sorted((name, place) for name, place in components.items() if place[0] == args.tile_master)
    if not tiles:
        raise SystemExit("%s: no instance of %s" % (args.top_def, args.tile_master))
    landing = {name for name, layers in via_layers.items() if {PIN_LAYER, FEED_LAYER} <= layers}

    failures = []
    placements = []
    for name, (master, x0, y0, orient) in tiles:
        origin = (x0 / units, y0 / units)
        entry = {"instance": name.replace("\\", ""), "origin": origin, "orient": orient, "feeds": {}}
        for net in NETS:
            points = []
            for via, x, y in special[net]:
                if via not in landing:
                    continue
                local = to_local(x / units, y / units, origin, orient, size)
                if not (0 <= local[0] <= size[0] and 0 <= local[1] <= size[1]):
                    continue
                on_pin = any(box[0] - 1e-3 <= local[0] <= box[2] + 1e-3 and box[1] - 1e-3 <= local[1] <= box[3] + 1e-3
                             for box in pins.get((net, PIN_LAYER), []))
                if not on_pin:
                    failures.append("%s %s: feed at (%.3f, %.3f) lands on no %s pin of the net"
                                    % (entry["instance"], net, local[0], local[1], PIN_LAYER))
                points.append(local)
            if not points:
                failures.append("%s %s: no feed point from the top's %s" % (entry["instance"], net, FEED_LAYER))
            entry["feeds"][net] = sorted(points)
            path = out / ("%s_%s.vsrc" % (tile_key(entry["instance"]), net))
            path.write_text("".join("%.4f, %.4f, %.3f, %.3f\n" % (x, y, args.feed_size, volts(net))
                                    for x, y in sorted(points)))
        placements.append(entry)
        rows = ", ".join("%s %d" % (net, len(entry["feeds"][net])) for net in NETS)
        heights = sorted({round(y, 2) for _, y in entry["feeds"]["VDD"]})
        print("%-16s %-2s at (%8.3f, %8.3f): feeds %s, VDD rows at y = %s"
              % (entry["instance"], orient, origin[0], origin[1], rows, " ".join("%.2f" % y for y in heights)))

    bumps = read_sources(args.sources)
    for net in NETS:
        (out / ("top_%s.vsrc" % net)).write_text("".join("%.4f, %.4f, %.3f, %.3f\n" % (x, y, args.bump_size, volts(net))
                                                       for _, x, y in bumps[net]))
    widths = [box[2] - box[0] for net in NETS for box in pins.get((net, PIN_LAYER), [])]
    feed_width = min(widths) if widths else 0.0
    (out / "placements.json").write_text(json.dumps({"tile_size": size, "feed_width": feed_width,
                                                      "placements": placements}, indent=1))
    (out / "placements.txt").write_text("".join("%s\n" % tile_key(entry["instance"]) for entry in placements))
    print("bumps: %d VDD and %d VSS feed points" % (len(bumps["VDD"]), len(bumps["VSS"])))
    for failure in failures[:20]:
        print("FAIL %s" % failure)
    if len(failures) > 20:
        print("FAIL and %d more" % (len(failures) - 20))
    return 1 if failures else 0


def tile_key(instance):
    return re.sub(r"[^A-Za-z0-9]+", "_", instance).strip("_")


def volts(net):
    return SUPPLY_VOLTS if net == "VDD" else 0.0


def drop(net, value):
    """Drop from the rail's own voltage, positive toward the other rail."""
    return SUPPLY_VOLTS - value if net == "VDD" else value


# TOP DECK
# The analysis reports voltages at instance pins only, and a tile's pins are
# one instance. Its deck of the top's grid is solved again, so that the top's
# voltage is known at every node where it feeds a tile.

def deck(args):
    text = args.deck.read_text()
    footer = text.find("* Footer")
    if footer < 0 or "\nV" not in text:
        raise SystemExit("%s: not a deck of a supply net with sources" % args.deck)
    control = "\n".join([".options klu", ".control", "set filetype=ascii", "op",
                         "write %s" % args.raw.resolve(), ".endc", ".end", ""])
    args.out.write_text(text[:footer] + control)
    return 0


def read_raw(path):
    """Node voltages of an operating point written by the circuit simulator."""
    names = []
    values = []
    mode = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Variables:"):
                mode = "names"
                continue
            if line.startswith("Values:"):
                mode = "values"
                continue
            words = line.split()
            if not words:
                continue
            if mode == "names":
                names.append(words[1])
            elif mode == "values":
                values.append(float(words[-1]))
    if not names or len(names) != len(values):
        raise SystemExit("%s: no operating point" % path)
    nodes = {}
    for name, value in zip(names, values):
        match = re.match(r"v\((itermnode|node)_(m\d+)_(-?\d+)_(-?\d+)\)$", name)
        if match:
            nodes[(match.group(1), match.group(2).upper(), int(match.group(3)), int(match.group(4)))] = value
    return nodes


def read_pin_voltages(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not rows:
        raise SystemExit("%s: no voltages" % path)
    return rows


# MAPS
# A map is a PNG of the drop at each instance pin, blue for none and red for
# the largest drop of the map, one pixel a micron, scaled up.

def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(share):
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 200)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


def draw_map(path, points, size, scale=3, spread=0):
    """points: (x, y, drop) in microns; the legend strip runs from 0 to the
    largest drop. Spread fills empty pixels from their neighbours, that many
    times, for grids whose nodes lie microns apart."""
    width = int(size[0]) + 1
    height = int(size[1]) + 1
    worst = max(drop for _, _, drop in points) or 1e-12
    grid = [[None] * width for _ in range(height)]
    for x, y, value in points:
        column = min(max(int(x), 0), width - 1)
        row = min(max(height - 1 - int(y), 0), height - 1)
        if grid[row][column] is None or value > grid[row][column]:
            grid[row][column] = value
    for _ in range(spread):
        last = [line[:] for line in grid]
        for row in range(height):
            for column in range(width):
                if last[row][column] is not None:
                    continue
                around = [last[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1),
                                                  (row, column + 1))
                          if 0 <= r < height and 0 <= c < width and last[r][c] is not None]
                if around:
                    grid[row][column] = max(around)
    legend = 6
    pixels = bytearray()
    for row in range(height * scale + legend * scale):
        line = bytearray()
        for column in range(width * scale):
            if row >= height * scale:
                rgb = colour(column / (width * scale - 1))
            else:
                value = grid[row // scale][column // scale]
                rgb = (235, 235, 235) if value is None else colour(value / worst)
            line += bytes(rgb)
        pixels += line
    png(path, width * scale, (height + legend) * scale, pixels)
    return worst


# CHECK

def to_global(x, y, origin, orient, size):
    gx, gy = to_local(x, y, (0.0, 0.0), orient, size)
    return origin[0] + gx, origin[1] + gy


def feed_nodes(nodes, feeds, origin, orient, size, half_width, half_height):
    """Voltages of the top's M7 nodes under each feed of one placement."""
    by_x = {}
    for (kind, layer, x, y), value in nodes.items():
        if kind == "node" and layer == PIN_LAYER:
            by_x.setdefault(x, []).append((y, value))
    xs = sorted(by_x)
    found = []
    missing = 0
    for x, y in feeds:
        gx, gy = to_global(x, y, origin, orient, size)
        low = bisect.bisect_left(xs, round((gx - half_width) * 1000))
        high = bisect.bisect_right(xs, round((gx + half_width) * 1000))
        values = [value for key in xs[low:high] for node_y, value in by_x[key]
                  if abs(node_y - gy * 1000) <= half_height * 1000]
        if values:
            found.append(values)
        else:
            missing += 1
    return found, missing


def check(args):
    layout = json.loads((args.feeds / "placements.json").read_text())
    size = layout["tile_size"]
    feed_width = args.feed_width or layout.get("feed_width") or 0.0
    if feed_width <= 0:
        raise SystemExit("%s: no width of the tile's %s pins" % (args.feeds / "placements.json", PIN_LAYER))
    failures = []

    # Top: the deck's solution must agree with the analysis at the instance pins.
    top_nodes = {}
    for net in NETS:
        nodes = read_raw(args.top / ("top_%s.raw" % net))
        pins = read_pin_voltages(args.top / ("top_%s.csv" % net))
        worst = 0.0
        matched = 0
        for _, x, y, value in pins:
            solved = nodes.get(("itermnode", "M1", round(x * 1000), round(y * 1000)))
            if solved is not None:
                matched += 1
                worst = max(worst, abs(solved - value))
        print("top %s: deck solved again, %d of %d instance pins found, largest difference %.3f mV"
              % (net, matched, len(pins), 1e3 * worst))
        if matched < 0.9 * len(pins) or worst > 1e-4:
            failures.append("top %s: the solved deck does not match the analysis" % net)
        top_nodes[net] = nodes

    print()
    # The tile and top columns are the drops at the virus power itself; the grid
    # is linear in its load currents, so the sum scales with the power.
    print("%-18s %-3s %-4s %10s %10s %12s %8s %12s %8s" % ("placement", "", "rail", "tile (mV)", "top (mV)",
                                                           "sum x1.00", "share", "sum x%.2f" % args.scale,
                                                           "of %.1f%%" % args.limit))
    results = []
    for entry in layout["placements"]:
        key = tile_key(entry["instance"])
        for net in NETS:
            tile_path = args.tile / ("%s_%s.csv" % (key, net))
            if not tile_path.exists():
                failures.append("%s %s: no analysis of the tile (%s)" % (entry["instance"], net, tile_path))
                continue
            tile_rows = read_pin_voltages(tile_path)
            tile_drop = max(drop(net, value) for _, _, _, value in tile_rows)
            found, missing = feed_nodes(top_nodes[net], entry["feeds"][net], entry["origin"], entry["orient"],
                                        size, feed_width / 2, args.feed_height / 2)
            if missing or not found:
                failures.append("%s %s: %d of %d feeds have no node in the top's grid"
                                % (entry["instance"], net, missing, len(entry["feeds"][net])))
                continue
            top_drop = max(drop(net, value) for values in found for value in values)
            total = args.scale * (tile_drop + top_drop)
            share = 100 * total / SUPPLY_VOLTS
            verdict = "PASS" if share <= args.limit else "FAIL"
            print("%-18s %-3s %-4s %10.2f %10.2f %7.2f mV %7.2f%% %7.2f mV %7.2f%% %s"
                  % (entry["instance"], entry["orient"], net, 1e3 * tile_drop, 1e3 * top_drop,
                     1e3 * (tile_drop + top_drop), 100 * (tile_drop + top_drop) / SUPPLY_VOLTS, 1e3 * total, share,
                     verdict))
            results.append((share, entry, net, tile_rows))
            if verdict == "FAIL":
                failures.append("%s %s: %.2f%% of the supply at %.2f times the virus power"
                                % (entry["instance"], net, share, args.scale))

    # Maps of the worst placement of each rail, and of the top's grid.
    if args.maps:
        args.maps.mkdir(parents=True, exist_ok=True)
        for net in NETS:
            rows = [result for result in results if result[2] == net]
            if not rows:
                continue
            share, entry, _, tile_rows = max(rows, key=lambda result: result[0])
            name = args.maps / ("tile_%s_%s.png" % (tile_key(entry["instance"]), net))
            worst = draw_map(name, [(x, y, args.scale * drop(net, value)) for _, x, y, value in tile_rows], size)
            print("map %s: the tile's own drop at %.2f times the virus power, 0 to %.2f mV"
                  % (name, args.scale, 1e3 * worst))
            grid = [(x / 1000, y / 1000, args.scale * drop(net, value))
                    for (_, _, x, y), value in top_nodes[net].items()]
            die = (max(x for x, _, _ in grid), max(y for _, y, _ in grid))
            name = args.maps / ("top_%s.png" % net)
            worst = draw_map(name, grid, die, scale=1, spread=6)
            print("map %s: the top's grid at %.2f times the virus power, 0 to %.2f mV" % (name, args.scale, 1e3 * worst))

    print()
    for failure in failures:
        print("FAIL %s" % failure)
    print("IR at every placement: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


# SIGN-OFF FEED POINTS
# The tile's sign-off feeds each rail where the top lands on it at the
# placement with the worst drop of the tile's own grid.

def worst_placement(feeds_dir, tile_dir, net):
    layout = json.loads((feeds_dir / "placements.json").read_text())
    worst = None
    for entry in layout["placements"]:
        path = tile_dir / ("%s_%s.csv" % (tile_key(entry["instance"]), net))
        if not path.exists():
            raise SystemExit("%s: no analysis of the tile at %s" % (path, entry["instance"]))
        tile_drop = max(drop(net, value) for _, _, _, value in read_pin_voltages(path))
        if worst is None or tile_drop > worst[0]:
            worst = (tile_drop, entry)
    return worst


def sources(args):
    lines = ["# Generated by scripts/ir_placements.py sources from the top's routed layout and the",
             "# tile's drop at each placement: the top's feeds onto the tile's M7 pins at the",
             "# placement where the tile's own grid drops most, for each rail.",
             "[power]"]
    for net in NETS:
        tile_drop, entry = worst_placement(args.feeds, args.tile, net)
        points = entry["feeds"][net]
        lines.append("# %s: %s (%s), %d feeds" % (net, entry["instance"], entry["orient"], len(points)))
        lines.append("sources.%s = [" % net)
        lines += ['  ["%s", %.3f, %.3f],' % (PIN_LAYER, x, y) for x, y in points]
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if args.compare:
        committed = args.compare.read_text() if args.compare.exists() else ""
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        if committed != text:
            print("FAIL %s differs from the feed points of this layout (written to %s)" % (args.compare, args.out))
            return 1
        print("%s: the feed points of this layout" % args.compare)
        return 0
    args.out.write_text(text)
    print("wrote %s" % args.out)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the tile at each of its placements in the top.")
    commands = parser.add_subparsers(dest="command", required=True)
    feed = commands.add_parser("feeds", help="feed points of each placement and the bumps, as source files")
    feed.add_argument("--top-def", required=True)
    feed.add_argument("--tile-lef", required=True, help="the tile's abstract, for its size and supply pins")
    feed.add_argument("--tile-master", default="fvs_tile")
    feed.add_argument("--sources", required=True, help="the top's bump feed points (power_sources.toml)")
    feed.add_argument("--feed-size", type=float, default=1.6, help="side of a feed point's square, um (the M7 to M8 via array's length)")
    feed.add_argument("--bump-size", type=float, default=1.6, help="side of a bump point's square, um")
    feed.add_argument("--out", type=pathlib.Path, required=True)
    solve = commands.add_parser("deck", help="the top's deck with an operating point written as text")
    solve.add_argument("--deck", type=pathlib.Path, required=True)
    solve.add_argument("--raw", type=pathlib.Path, required=True)
    solve.add_argument("--out", type=pathlib.Path, required=True)
    judge = commands.add_parser("check", help="tile and top drops at each placement against the limit")
    judge.add_argument("--feeds", type=pathlib.Path, required=True, help="folder written by feeds")
    judge.add_argument("--tile", type=pathlib.Path, required=True, help="voltages of the tile at each placement")
    judge.add_argument("--top", type=pathlib.Path, required=True, help="voltages and solved decks of the top")
    judge.add_argument("--scale", type=float, default=VIRUS_MARGIN, help="power over the virus power analysed")
    judge.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the supply")
    judge.add_argument("--feed-width", type=float, help="um; default: the narrowest supply pin of the tile")
    judge.add_argument("--feed-height", type=float, default=1.6)
    judge.add_argument("--maps", type=pathlib.Path, help="folder for PNG maps of the worst placement")
    write = commands.add_parser("sources", help="the tile's sign-off feed points at its worst placement")
    write.add_argument("--feeds", type=pathlib.Path, required=True, help="folder written by feeds")
    write.add_argument("--tile", type=pathlib.Path, required=True, help="voltages of the tile at each placement")
    write.add_argument("--out", type=pathlib.Path, required=True)
    write.add_argument("--compare", type=pathlib.Path, help="fail unless this file equals the one written")
    args = parser.parse_args()
    return {"feeds": feeds, "deck": deck, "check": check, "sources": sources}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
