#!/usr/bin/env python3
"""Measures standard cells and macros over the core of a DEF and holds the share to a limit."""

import argparse
import glob
import os
import re
import sys


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            masters[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()) if kind else "")
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


def read_def(path):
    dbu = None
    rows = []
    masters = []
    section = False
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "ROW":
            rows.append(words)
        elif words[0] == "COMPONENTS":
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            section = False
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                words = statement.split()
                statement = ""
                if "PLACED" in words or "FIXED" in words:
                    masters.append(words[2])
    return dbu, rows, masters


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", help="LEF files (default: every LEF of the ASAP7 platform)")
    parser.add_argument("--limit", type=float, required=True, help="largest utilisation in percent")
    arguments = parser.parse_args()

    masters, sites = read_lefs(arguments.lef or sorted(glob.glob(os.path.join(platform, "*.lef"))))
    dbu, rows, placed = read_def(arguments.def_file)
    missing = sorted({m for m in placed if m not in masters})
    if missing:
        sys.exit(f"utilisation: no LEF for {', '.join(missing[:5])}")

    # CORE
    # The core is the bounding box of the rows, as the placer takes it
    if not rows:
        sys.exit("utilisation: the DEF has no rows")
    boxes = []
    for row in rows:
        width, height = sites[row[2]]
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        across, up = int(row[7]), int(row[9])
        stepped = len(row) > 12 and row[10] == "STEP"
        step_x = float(row[11]) / dbu if stepped and float(row[11]) else width
        step_y = float(row[12]) / dbu if stepped and float(row[12]) else height
        if row[5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # CELLS AND MACROS
    # Taps count as cells, and fill and decap, which only take up space that is left, do not
    cell_area = 0.0
    macro_area = 0.0
    for master in placed:
        width, height, kind = masters[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            cell_area += width * height
    share = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilisation {share:.1f}% of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core (limit {arguments.limit:g}%), "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    if share > arguments.limit:
        print(f"FAIL  utilisation over {arguments.limit:g}%")
        return 1
    print(f"PASS  utilisation within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
