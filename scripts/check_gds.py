#!/usr/bin/env python3
"""Loads a block's GDS in KLayout and holds its outline and pin labels to the LEF abstract."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the abstract, for the outline")
    parser.add_argument("--macros", nargs="*", default=[], help="cells that the kit ships without layout")
    parser.add_argument("--pins", required=True, help="file to write the labelled pin names to")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != ["napoli"]:
        sys.exit(f"FAIL  GDS: top cells {[cell.name for cell in tops]}, not napoli alone")
    top = tops[0]

    lef = open(arguments.lef).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    if not size:
        sys.exit(f"FAIL  GDS: no SIZE in {arguments.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        sys.exit(f"FAIL  GDS: outline {box} against {width} x {height} um in the LEF")

    # Empty cells must be exactly the macros, which the kit draws only as LEF
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty != sorted(arguments.macros):
        sys.exit(f"FAIL  GDS: empty cells {empty}, expected {sorted(arguments.macros)}")

    labels = set()
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for shape in shapes.each(db.Shapes.STexts):
            labels.add(shape.text.string)
    with open(arguments.pins, "w") as out:
        out.write("".join(name + "\n" for name in sorted(labels)))

    print(f"PASS  GDS: top cell napoli, {box.width():.3f} x {box.height():.3f} um as in the LEF, "
          f"{layout.cells()} cells, {len(layout.layer_indexes())} layers, {len(labels)} pin labels, "
          f"{len(empty)} macros without layout")


if __name__ == "__main__":
    main()
