#!/usr/bin/env python3
"""Counts the placed standard cells of a DEF by threshold voltage and holds the SLVT share to its limit."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]


def lef_classes(paths):
    classes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
            match = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            classes[name] = " ".join(match.group(1).split()) if match else ""
    return classes


def placed_masters(path):
    masters = []
    section = False
    statement = ""
    for line in open(path):
        words = line.split()
        if not section:
            section = bool(words) and words[0] == "COMPONENTS"
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            words = statement.split()
            statement = ""
            if "PLACED" in words or "FIXED" in words:
                masters.append(words[2])
    return masters


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", help="LEF files (default: every LEF of the ASAP7 platform)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    classes = lef_classes(arguments.lef or sorted(glob.glob(os.path.join(platform, "*.lef"))))
    masters = placed_masters(arguments.def_file)
    missing = sorted({m for m in masters if m not in classes})
    if missing:
        sys.exit(f"vt share: no LEF for {', '.join(missing[:5])}")

    # Taps, fill and decap are physical only and stay out of the count
    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    for master in masters:
        kind = classes[master]
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match is None:
            sys.exit(f"vt share: {master} has no threshold flavour")
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("vt share: no placed standard cells")

    for flavour, label in FLAVOURS:
        share = 100.0 * counts[flavour] / total
        limit = f" (limit {arguments.limit:g}%)" if flavour == "SL" else ""
        print(f"{label} {share:.1f}% of {total} instances{limit}, {counts[flavour]} cells")
    if 100.0 * counts["SL"] / total > arguments.limit:
        print(f"FAIL  SLVT share over {arguments.limit:g}%")
        return 1
    print(f"PASS  SLVT share within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
