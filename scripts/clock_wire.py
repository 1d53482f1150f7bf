#!/usr/bin/env python3
"""Routed length of the clock nets of a DEF, by layer."""
import collections
import re
import sys

units = 1000
lengths = collections.Counter()
in_nets = False
net_text = []


def add_net(text):
    if "+ USE CLOCK" not in text:
        return
    for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", text):
        coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
        previous = None
        for x, y in coords:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)


for line in open(sys.argv[1]):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    if line.startswith("NETS"):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        break
    if in_nets:
        if line.lstrip().startswith("- ") and net_text:
            add_net(" ".join(net_text))
            net_text = []
        net_text.append(line.strip())
if net_text:
    add_net(" ".join(net_text))
if not lengths:
    raise SystemExit("FAIL  no routed clock net in " + sys.argv[1])
total = sum(lengths.values())
for layer in sorted(lengths):
    print(f"clock wire {layer}: {lengths[layer] / units:.0f} um ({100 * lengths[layer] / total:.0f}%)")
