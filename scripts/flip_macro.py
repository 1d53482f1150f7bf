#!/usr/bin/env python3
"""Copy of a DEF with one macro mirrored about its vertical axis, as a bad input for the floorplan check."""
import argparse
import re
import sys

MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("instance", help="instance name as written in the DEF")
    args = parser.parse_args()

    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.instance) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(\s*;.*)$")
    flipped = 0
    with open(args.def_file) as source:
        for line in source:
            match = pattern.match(line.rstrip("\n"))
            if match and match.group(2) in MIRROR:
                line = match.group(1) + MIRROR[match.group(2)] + match.group(3) + "\n"
                flipped += 1
            sys.stdout.write(line)
    if flipped != 1:
        sys.exit(f"flip_macro: {args.instance} matched {flipped} placed components, not one")


if __name__ == "__main__":
    main()
