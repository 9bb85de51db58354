#!/usr/bin/env python3
"""Counts the die windows that sign-off's sampled DRC runs read, alone and together.

Each DRC run keeps one GDS a window (drc/windowN.gds): the die clipped to the
window and a halo. The windows tile the die in a grid, and a window's place in
it is read from the extent of the routing layers, which are clipped; where a
window holds no routing, from the layers that are narrower than a window on
each axis. On each axis the edge nearest a window boundary gives the index.
"""

import argparse
import glob
import re
import sys

import klayout.db as db

HALO = 0.6
ROUTING = ("21/0", "25/0", "35/0", "45/0", "55/0")


def axis_index(low, high, pitch, count):
    """Index on one axis and the distance in um of the edge it was read from."""
    candidates = [(abs(low + HALO - round((low + HALO) / pitch) * pitch), round((low + HALO) / pitch)),
                  (abs(high - HALO - round((high - HALO) / pitch) * pitch), round((high - HALO) / pitch) - 1),
                  (abs(low), 0), (abs(high - count * pitch), count - 1)]
    return min(candidates)


def window_place(path, pitch_x, pitch_y, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    routing = db.DBox()
    narrow_x = db.DBox()
    narrow_y = db.DBox()
    for layer in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        if box.empty():
            continue
        if layout.get_info(layer).to_s() in ROUTING:
            routing += box
        if box.width() < pitch_x + 3 * HALO:
            narrow_x += box
        if box.height() < pitch_y + 3 * HALO:
            narrow_y += box
    box_x = routing if not routing.empty() else narrow_x
    box_y = routing if not routing.empty() else narrow_y
    if box_x.empty() or box_y.empty():
        return None
    error_x, column = axis_index(box_x.left, box_x.right, pitch_x, columns)
    error_y, row = axis_index(box_y.bottom, box_y.top, pitch_y, rows)
    return (column, row), max(error_x, error_y)


def block_outlines(def_path, master, width, height):
    """Outlines of a hardened block's instances in a DEF (orientations N, S, FN and FS keep the outline)."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = re.findall(r"- \S+ %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)" % re.escape(master), text)
    return [(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height) for x, y, _ in places]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--map", action="store_true", help="print how often each window was read, north at the top")
    parser.add_argument("--blocks", nargs=4, metavar=("DEF", "MASTER", "WIDTH", "HEIGHT"),
                        help="also count the windows that lie wholly inside an instance of this block")
    parser.add_argument("runs", nargs="+", help="output folders of DRC runs")
    args = parser.parse_args()

    pitch_x = args.die[0] / args.grid[0]
    pitch_y = args.die[1] / args.grid[1]
    union = set()
    reads = {}
    status = 0
    for run in args.runs:
        files = glob.glob(f"{run}/drc/window*.gds")
        if not files:
            print(f"{run}: no window GDS")
            status = 1
            continue
        places = set()
        unplaced = 0
        worst = 0.0
        for path in files:
            found = window_place(path, pitch_x, pitch_y, *args.grid)
            if found is None:
                unplaced += 1
                continue
            place, error = found
            worst = max(worst, error)
            places.add(place)
            reads[place] = reads.get(place, 0) + 1
        shared = len(files) - unplaced - len(places)
        union |= places
        print(f"{run}: {len(files)} windows, {len(places)} placed, {shared} on a place already taken, "
              f"{unplaced} not placed, worst edge {worst:.2f} um; {len(union)} of {args.grid[0] * args.grid[1]} so far")
        if shared or unplaced:
            status = 1
    if args.blocks:
        outlines = block_outlines(args.blocks[0], args.blocks[1], float(args.blocks[2]), float(args.blocks[3]))
        if not outlines:
            print(f"no instance of {args.blocks[1]} in {args.blocks[0]}")
            status = 1

        def inside(column, row):
            x0, y0, x1, y1 = column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y
            return any(x0 >= a and x1 <= c and y0 >= b and y1 <= d for a, b, c, d in outlines)

        windows = [(column, row) for column in range(args.grid[0]) for row in range(args.grid[1])]
        within = [place for place in windows if inside(*place)]
        beside = [place for place in windows if not inside(*place)]
        print(f"{len(outlines)} instances of {args.blocks[1]}: {sum(p in union for p in within)} of the "
              f"{len(within)} windows inside them read, {sum(p in union for p in beside)} of the other {len(beside)}")
    if args.map:
        for row in reversed(range(args.grid[1])):
            print("".join(f"{reads[(column, row)]:3d}" if (column, row) in reads else "  ."
                          for column in range(args.grid[0])))
    return status


if __name__ == "__main__":
    sys.exit(main())
