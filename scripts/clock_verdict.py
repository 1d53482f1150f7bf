#!/usr/bin/env python3
"""Verdict of the own clock-tree check (scripts/clock_tree.tcl) for one sign-off configuration.

The check's log must hold a PASS or FAIL line for every clock it names and no error. A FAIL is pending, and ends this
script with 0, only while signoff/pending has a row clock_tree:NAME for the configuration whose first figure
"N ps late" is at least the failing clock's late insertion delay, and only where the skew is within its limit: a row
covers the insertion delay it states and nothing more. A row under which nothing fails is itself a failure, as
sign-off treats its own rows. The PASS, FAIL and PENDING lines go to --out.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="sign-off configuration, such as napoli_950")
    parser.add_argument("--log", required=True, help="log of scripts/clock_tree.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--clocks", default="clk,pclk", help="clocks that must have a verdict")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.log) as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if re.match(r"^(PASS|FAIL)  ", line)]
    problems = []
    if re.search(r"^Error|\[ERROR", text, re.MULTILINE):
        problems.append("the check's log holds an error")
    for clock in args.clocks.split(","):
        if not any(re.match(rf"^(PASS|FAIL)  {re.escape(clock)}: insertion ", line) for line in lines):
            problems.append(f"no verdict for {clock}")
    unread = [line for line in lines if not re.match(r"^(PASS|FAIL)  \S+: insertion [0-9.]+ ps late", line)]
    problems += [f"unread line: {line}" for line in unread]

    row = None
    try:
        with open(args.pending) as handle:
            for line in handle:
                if re.match(rf"^clock_tree:{re.escape(args.name)}\s", line):
                    row = line.split(None, 1)[1].strip() if len(line.split(None, 1)) > 1 else ""
    except FileNotFoundError:
        pass

    failed = [line for line in lines if line.startswith("FAIL")]
    uncovered = []
    if failed and row is not None:
        stated = re.search(r"(\d+(?:\.\d+)?) ps late", row)
        if not stated:
            uncovered.append("the pending row states no late figure")
        for line in failed:
            figures = re.match(r"^FAIL  (\S+): insertion ([0-9.]+) ps late \(limit ([0-9.]+);.*?\), "
                               r"skew ([0-9.]+) ps \(limit ([0-9.]+)[;)]", line)
            if not figures:
                uncovered.append(f"unread line: {line}")
                continue
            clock, late, _, skew, skew_limit = figures.groups()
            if float(skew) > float(skew_limit):
                uncovered.append(f"{clock} skew {skew} ps over its limit of {skew_limit} ps, which no pending row lists")
            if stated and float(late) > float(stated.group(1)) + 0.05:
                uncovered.append(f"{clock} arrives {late} ps late, later than the pending row's {stated.group(1)} ps")
    out = list(lines)
    if uncovered:
        problems += uncovered
    if problems:
        out += [f"FAIL  clock_tree:{args.name}: {problem}" for problem in problems]
        status = 1
    elif failed and row is not None:
        out.append(f"PENDING  clock_tree:{args.name}: {row}")
        status = 0
    elif failed:
        out.append(f"FAIL  clock_tree:{args.name}: the tree misses its bounds and no pending row lists it")
        status = 1
    elif row is not None:
        out.append(f"FAIL  clock_tree:{args.name}: pending, but nothing fails; the row must be removed")
        status = 1
    else:
        status = 0
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    return status


if __name__ == "__main__":
    sys.exit(main())
