#!/usr/bin/env python3
"""Tabulate the endpoint lists of scripts/path_classes.tcl by class of path.

A class is the endpoint's unit, the startpoint's unit and the kind of path (register to register, from or to a port,
from or to an SRAM pin, into a clock gate's enable). Each class gets its count, worst and total negative slack, the
median logic depth, the wire share of the path delay, the threshold mix and the mean drive of its cells.
"""
import argparse
import re
import statistics
import sys


def unit(pin):
    if "/" not in pin:
        return "port"
    return pin.split(".")[0].split("/")[0]


def kind(start, end):
    if "/" not in start:
        return "port to register"
    if "/" not in end:
        return "register to port"
    if "u_macro/" in end:
        return "to SRAM pin"
    if "u_macro/" in start:
        return "from SRAM pin"
    if "u_icg/" in end:
        return "clock gate enable"
    return "register to register"


def read(path):
    rows = []
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("# stage"):
        sys.exit(f"FAIL  {path}: no header line")
    ports = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("|")
        if fields[0] == "port":
            if len(fields) != 6:
                sys.exit(f"FAIL  {path}:{number}: {len(fields)} fields in a port line, wanted 6")
            ports.append(fields[1:])
            continue
        if len(fields) != 8:
            sys.exit(f"FAIL  {path}:{number}: {len(fields)} fields, wanted 8")
        slack, start, end, depth, cell, wire, launch, cells = fields
        rows.append({"slack": float(slack), "start": start, "end": end, "depth": int(depth), "cell": float(cell),
                     "wire": float(wire), "cells": [name for name in cells.split(",") if name]})
    return lines[0], rows, ports


parser = argparse.ArgumentParser()
parser.add_argument("lists", nargs="+", help="endpoint lists, one per draw")
parser.add_argument("--top", type=int, default=12, help="classes shown, worst first")
args = parser.parse_args()

for path in args.lists:
    header, rows, ports = read(path)
    print(f"{path}: {header[2:]}")
    classes = {}
    for row in rows:
        key = (unit(row["end"]), unit(row["start"]), kind(row["start"], row["end"]))
        classes.setdefault(key, []).append(row)
    print(f"  {'end unit':<22} {'start unit':<22} {'kind':<21} {'count':>5} {'worst':>7} {'total':>9} {'depth':>5} "
          f"{'wire':>5} {'SLVT':>5} {'LVT':>5} {'drive':>5}")
    for key, members in sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1]))[:args.top]:
        cells = [name for row in members for name in row["cells"]]
        flavours = [re.search(r"_ASAP7_75t_(\w+)$", name).group(1) for name in cells if "_ASAP7_75t_" in name]
        drives = [float(found.group(1).replace("p", ".")) for name in cells
                  if (found := re.search(r"x(\d+p?\d*)f?_ASAP7", name))]
        delay = sum(row["cell"] + row["wire"] for row in members)
        print(f"  {key[0]:<22} {key[1]:<22} {key[2]:<21} {len(members):>5} {min(row['slack'] for row in members):>7.1f} "
              f"{sum(min(row['slack'], 0) for row in members):>9.1f} {statistics.median(row['depth'] for row in members):>5.0f} "
              f"{100 * sum(row['wire'] for row in members) / max(delay, 1e-9):>4.0f}% "
              f"{100 * flavours.count('SL') / max(len(flavours), 1):>4.0f}% {100 * flavours.count('L') / max(len(flavours), 1):>4.0f}% "
              f"{statistics.mean(drives) if drives else 0:>5.1f}")
    if len(classes) > args.top:
        print(f"  ({len(classes) - args.top} more classes)")
    for interface, slack, start, end, delay in ports:
        print(f"  ports {interface:<12} worst slack {float(slack):>7.1f} ps, {float(delay):>6.1f} ps from {start} to {end}")
