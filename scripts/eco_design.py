#!/usr/bin/env python3
"""Write revision B's design description: revision A's, with the RTL and bench files taken from the patched copy."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy_dir")
parser.add_argument("--take", default="rtl,tb", help="folders taken from the copy, so that one revision's bench can "
                    "run on the other's RTL")
parser.add_argument("--rtl-copy", help="another copy to take the RTL from, such as a faulty one")
parser.add_argument("--runs", help="bench runs to keep, by their test names")
args = parser.parse_args()
design = json.load(open(args.source))
folders = args.take.split(",")


def patched(path):
    folder = path.split("/")[0]
    if folder not in folders:
        return path
    if folder == "rtl" and args.rtl_copy:
        return f"{args.rtl_copy.rstrip('/')}/{path}"
    return f"{args.copy_dir.rstrip('/')}/{path}"


def test_name(plusargs):
    found = re.search(r"\+test=(\S+)", plusargs)
    return found.group(1) if found else None


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
if args.runs:
    kept = args.runs.split(",")
    design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if test_name(run) in kept]
    if not design["bench"]["plusargs"]:
        raise SystemExit(f"no bench run is named {args.runs}")
json.dump(design, sys.stdout, indent=2)
print()
