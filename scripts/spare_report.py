#!/usr/bin/env python3
"""Counts the spare cells of a final DEF by group and type, with their area, and the placed instances without them."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"spare_(.+?)_(tie)?\d+$")
NOT_PLACED = re.compile(r"^(FILLER|DECAP|TAPCELL)|^fakeram")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def components(path):
    inside = False
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            place = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            x, y = (int(place.group(1)) / units, int(place.group(2)) / units) if place else (0.0, 0.0)
            yield words[1].lstrip("\\"), words[2], x, y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--taken", help="the ECO's record of the spares it took")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    groups = defaultdict(Counter)
    area = Counter()
    placed = 0
    spares = 0
    places = defaultdict(list)
    for name, master, x, y in components(args.def_file):
        if not NOT_PLACED.match(master) and not NOT_PLACED.match(name):
            placed += 1
        match = SPARE.match(name)
        if not match:
            continue
        if master not in sizes:
            sys.exit(f"FAIL  no size for {master}")
        group = match.group(1)
        groups[group][master] += 1
        places[group].append((x, y))
        area[group] += sizes[master]
        spares += 1
    if not spares:
        sys.exit("FAIL  no spare cell in the DEF")

    types = Counter()
    for counts in groups.values():
        types.update(counts)
    regional = [group for group in groups if not group.startswith("bank")]
    print(f"{'group':<12} {'cells':>6} {'area um2':>9}")
    for group in sorted(group for group in groups if group.startswith("bank")):
        print(f"{group:<12} {sum(groups[group].values()):>6} {area[group]:>9.2f}")
    print(f"{'regional':<12} {sum(sum(groups[group].values()) for group in regional):>6} "
          f"{sum(area[group] for group in regional):>9.2f}   ({len(regional)} groups)")
    print(f"{'all':<12} {spares:>6} {sum(area.values()):>9.2f}")
    print()
    print("types: " + ", ".join(f"{master.replace('_ASAP7_75t', '')} {count}" for master, count in sorted(types.items())))
    print(f"placed instances {placed}, of which {spares} spare cells and ties; {placed - spares} without them")

    print()
    print("groups by place (centre in um, cells, types):")
    for group in sorted(groups, key=lambda group: (not group.startswith("bank"), group)):
        xs = [x for x, _ in places[group]]
        ys = [y for _, y in places[group]]
        kinds = ", ".join(f"{master.replace('_ASAP7_75t_R', '')} {count}" for master, count in sorted(groups[group].items())
                          if not master.startswith("TIE"))
        print(f"  {group:<11} {sum(xs) / len(xs):6.1f} {sum(ys) / len(ys):6.1f}  {sum(groups[group].values()):4d}  {kinds}")

    if args.taken:
        taken = Counter()
        for line in open(args.taken):
            words = line.split()
            if len(words) >= 3:
                taken[words[2]] += 1
        print(f"spares taken by the ECO {sum(taken.values())}: "
              + ", ".join(f"{master.replace('_ASAP7_75t', '')} {count}" for master, count in sorted(taken.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
