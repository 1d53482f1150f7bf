#!/usr/bin/env python3
"""Tiles of the die that the DRC draws of one revision covered, from the window lists of drc_windows.py."""
import argparse
import re
import sys


def read_tiles(path):
    tiles = set()
    for line in open(path):
        match = re.match(r"window\d+ column (\d+) row (\d+):", line)
        if match:
            tiles.add((int(match.group(1)), int(match.group(2))))
    return tiles


def eco_tiles(start_def, eco_def, columns, rows, taken=None):
    """Tiles that hold a cell the ECO added, moved, swapped to another master or took from the spares, or a part of a
    partial blockage (the ECO room)."""
    def read(path):
        text = open(path).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        cells = {name: (master, int(x) / units, int(y) / units) for name, master, x, y in re.findall(
            r"^\s+- (\S+) (\S+) .*?PLACED \( (-?\d+) (-?\d+) \)", body, re.M) if not master.startswith(("FILLER", "DECAP"))}
        rooms = [[int(value) / units for value in box] for box in re.findall(
            r"PLACEMENT \+ PARTIAL [\d.]+ RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
        return die, cells, rooms
    _, start, _ = read(start_def)
    die, eco, rooms = read(eco_def)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    tiles = set()
    for name, (master, x, y) in eco.items():
        if start.get(name) != (master, x, y):
            tiles.add((int((x - die[0]) // width), int((y - die[1]) // height)))
    if taken:
        for line in open(taken):
            words = line.split()
            if len(words) >= 5:
                x, y = float(words[3]), float(words[4])
                tiles.add((int((x - die[0]) // width), int((y - die[1]) // height)))
    for left, bottom, right, top in rooms:
        for column in range(int((left - die[0]) // width), int((right - die[0] - 1e-6) // width) + 1):
            for row in range(int((bottom - die[1]) // height), int((top - die[1] - 1e-6) // height) + 1):
                tiles.add((column, row))
    return tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="window lists written by drc_windows.py")
    parser.add_argument("--columns", type=int, default=19)
    parser.add_argument("--rows", type=int, default=30)
    parser.add_argument("--least", type=float, help="share of the tiles, in percent, that must be drawn")
    parser.add_argument("--start-def", help="revision A's final DEF, with --eco-def")
    parser.add_argument("--eco-def", help="revision B's final DEF: the tiles of its added or moved cells and of the ECO "
                                          "room must all be drawn")
    parser.add_argument("--taken", help="the ECO's record of the spare cells it took, with their places in um")
    args = parser.parse_args()

    drawn = set()
    for path in args.lists:
        tiles = read_tiles(path)
        if not tiles:
            print(f"FAIL  {path} lists no window")
            return 1
        drawn |= tiles
    total = args.columns * args.rows
    share = 100.0 * len(drawn) / total
    print(f"{len(drawn)} of {total} tiles drawn ({share:.1f}%) by {len(args.lists)} draws")
    failed = False
    if args.least is not None:
        verdict = "PASS" if share >= args.least else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  at least {args.least:g}% of the tiles drawn")
    if args.eco_def:
        needed = eco_tiles(args.start_def, args.eco_def, args.columns, args.rows, args.taken)
        missing = sorted(needed - drawn)
        verdict = "FAIL" if missing or not needed else "PASS"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {len(needed) - len(missing)} of {len(needed)} needed tiles drawn"
              + (": missing " + " ".join(f"({c}, {r})" for c, r in missing) if missing else ""))
    never = sorted((column, row) for column in range(args.columns) for row in range(args.rows) if (column, row) not in drawn)
    print(f"never drawn ({len(never)}): " + " ".join(f"({c}, {r})" for c, r in never))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
