#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "drc_windows.py")
WIDTH, HEIGHT, COLUMNS, ROWS, MARGIN = 30.0, 20.0, 3, 2, 0.6
OUTLINE, METAL, STRAP = (235, 0), (19, 0), (90, 0)


def design():
    """A die of 3 x 2 tiles of 10 um: a field of small boxes, two straps and the outline."""
    shapes = [(OUTLINE, db.DBox(0, 0, WIDTH, HEIGHT))]
    shapes += [(METAL, db.DBox(x + 0.1, y + 0.1, x + 1.1, y + 0.4)) for x in range(0, 30, 2) for y in range(0, 20, 2)]
    shapes += [(STRAP, db.DBox(0.5, 14.0, 29.5, 14.4)), (STRAP, db.DBox(21.0, 0.5, 21.4, 19.5))]

    # Ends exactly on the widened left edge of tile (1, 1), so it is cut into that window by abutment only
    shapes.append((METAL, db.DBox(8.0, 12.0, 10.0 - MARGIN, 12.3)))
    return shapes


def tap(x, y):
    return [(METAL, db.DBox(x, y, x + 0.108, y + 0.27)), ((1, 0), db.DBox(x, y - 0.022, x + 0.108, y + 0.292))]


def write(folder, index, shapes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("napoli")
    for (layer, datatype), box in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(box)
    top.write(os.path.join(folder, f"window{index}.gds"))


def cut(column, row, extra=()):
    """The shapes that sign-off writes for one tile: all that touch it widened by the margin, whole."""
    zone = db.DBox(column * 10.0, row * 10.0, (column + 1) * 10.0, (row + 1) * 10.0).enlarged(MARGIN)
    return [(layer, box) for layer, box in design() if box.touches(zone)] + list(extra)


def folder_of(root, name, *windows):
    folder = os.path.join(root, name)
    os.mkdir(folder)
    for index, shapes in enumerate(windows):
        write(folder, index, shapes)
    return folder


def run(folder):
    result = subprocess.run([sys.executable, SCRIPT, folder, "--columns", str(COLUMNS), "--rows", str(ROWS),
                             "--run", "test"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    with tempfile.TemporaryDirectory() as root:
        return check(root)


def check(root):
    # The tap of tile (2, 0) lies 1.6 um above its widened box, as the nearest tap may
    good = folder_of(root, "good", cut(0, 0), cut(1, 1), cut(2, 0, tap(25.0, 12.2)), cut(0, 1, tap(4.0, 13.0)))
    twice = folder_of(root, "twice", cut(0, 0), cut(1, 1), cut(0, 0))
    border = folder_of(root, "border", [(OUTLINE, db.DBox(0, 0, WIDTH, HEIGHT)), (METAL, db.DBox(9.5, 4.0, 10.5, 4.3))])
    apart = folder_of(root, "apart", cut(0, 0) + [(METAL, db.DBox(25.0, 15.0, 25.5, 15.3))])
    empty = folder_of(root, "empty")

    # Expected results
    cases = [
        ("good", good, 0, ["4 windows of the 3 x 2 tiles of the die", "window0 column 0 row 0:", "window1 column 1 row 1:",
                           "window2 column 2 row 0:", "window3 column 0 row 1:"]),
        ("two windows of one tile", twice, 1, ["FAIL  window2 and window0 give the same tile (0, 0)"]),
        ("shapes fit two tiles", border, 1, ["FAIL  window0 of 2 shapes fits 2 tiles: (0, 0) (1, 0)"]),
        ("shapes fit no tile", apart, 1, ["FAIL  window0 of", "fits 0 tiles: none"]),
        ("no window", empty, 1, ["FAIL  no window GDS"]),
    ]
    failed = 0
    for name, folder, code, expected in cases:
        returned, output = run(folder)
        if returned != code or not all(text in output for text in expected):
            failed += 1
            print(f"FAIL  {name}: exit {returned}\n{output}")
        else:
            print(f"PASS  {name}: exit {returned}, {output.splitlines()[0 if returned else 1]}")
    print(f"{'FAIL' if failed else 'PASS'}  {len(cases) - failed} of {len(cases)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
