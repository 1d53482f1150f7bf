#!/usr/bin/env python3
"""The DRC windows that one sign-off run drew: the tile of the die that each window GDS of its drc folder covers.

Sign-off writes a window as every whole shape whose box touches its tile widened by 0.6 um, plus the shapes of one tap
cell near it. A window's tile is the one tile whose widened box is touched by the box of every shape but at most one
cluster the size of a tap cell; the script fails unless exactly one tile qualifies and no two windows share a tile.
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db
import numpy as np

MARGIN = 0.6  # um around a tile, as sign-off cuts it
TAP_WIDTH, TAP_HEIGHT = 0.108, 0.314  # um, the GDS box of the kit's tap cell


def read_boxes(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    return layout.dbu, top.dbbox(), np.array(boxes, dtype=np.int64).reshape(-1, 4)


def zone_edges(low, high, count, dbu):
    """Lower and upper edges in database units of the widened tiles along one axis, rounded as sign-off rounds them."""
    lines = np.linspace(low, high, count + 1)
    zones = [db.DBox(lines[at], 0, lines[at + 1], 0).enlarged(MARGIN).to_itype(dbu) for at in range(count)]
    return np.array([zone.left for zone in zones]), np.array([zone.right for zone in zones])


def reach(low, high, lows, highs):
    """First and last tile along one axis that each shape reaches."""
    # A shape reaches a tile that it only abuts, since sign-off's search takes touching boxes
    first = np.searchsorted(highs, low, "left")
    last = np.searchsorted(lows, high, "right") - 1
    return first, last


def qualifying_tiles(boxes, die, dbu, columns, rows):
    if len(boxes) == 0:
        return []
    lefts, rights = zone_edges(die.left, die.right, columns, dbu)
    bottoms, tops = zone_edges(die.bottom, die.top, rows, dbu)

    def short_of(first, last, count):
        """Per tile along one axis, the box of the shapes that do not reach it on that axis."""
        found = []
        for at in range(count):
            outside = boxes[(first > at) | (last < at)]
            found.append(db.Box() if len(outside) == 0 else
                         db.Box(int(outside[:, 0].min()), int(outside[:, 1].min()),
                                int(outside[:, 2].max()), int(outside[:, 3].max())))
        return found

    by_column = short_of(*reach(boxes[:, 0], boxes[:, 2], lefts, rights), columns)
    by_row = short_of(*reach(boxes[:, 1], boxes[:, 3], bottoms, tops), rows)
    width, height = round(TAP_WIDTH / dbu), round(TAP_HEIGHT / dbu)
    tiles = []
    for column in range(columns):
        for row in range(rows):
            missed = by_column[column] + by_row[row]
            if missed.empty() or (missed.width() <= width and missed.height() <= height):
                tiles.append((column, row))
    return tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the drc folder of a sign-off run")
    parser.add_argument("--columns", type=int, default=19)
    parser.add_argument("--rows", type=int, default=30)
    parser.add_argument("--run", required=True, help="name of the run, written into the header")
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.folder, "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not paths:
        print(f"FAIL  no window GDS in {args.folder}")
        return 1
    tiles = {}
    lines = []
    outline = None
    for path in paths:
        name = os.path.basename(path)[:-4]
        dbu, die, boxes = read_boxes(path)

        # Every window holds the die's outline, so each one's box is the die
        if outline is None:
            outline = die
        elif die != outline:
            print(f"FAIL  {name} spans {die}, the first window {outline}")
            return 1

        found = qualifying_tiles(boxes, die, dbu, args.columns, args.rows)
        if len(found) != 1:
            listed = " ".join(f"({column}, {row})" for column, row in found) or "none"
            print(f"FAIL  {name} of {len(boxes)} shapes fits {len(found)} tiles: {listed}")
            return 1
        column, row = found[0]
        if (column, row) in tiles:
            print(f"FAIL  {name} and {tiles[(column, row)]} give the same tile ({column}, {row})")
            return 1
        tiles[(column, row)] = name
        width = die.width() / args.columns
        height = die.height() / args.rows
        lines.append(f"{name} column {column} row {row}: x {column * width:.2f} to {(column + 1) * width:.2f}, "
                     f"y {row * height:.2f} to {(row + 1) * height:.2f} um")
    print(f"Generated by scripts/drc_windows.py from the drc folder of sign-off run {args.run}:")
    print(f"{len(tiles)} windows of the {args.columns} x {args.rows} tiles of the die")
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
