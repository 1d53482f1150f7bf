#!/usr/bin/env python3
"""Copy an SDC without the commands that carry a comment, such as a bound that only the layout flow should see."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("--comment", required=True, help="text of the -comment option of the commands to leave out")
args = parser.parse_args()

command = []
dropped = 0
for line in open(args.sdc):
    command.append(line)
    if line.rstrip("\n").endswith("\\"):
        continue
    text = "".join(command)
    if args.comment in text:
        dropped += 1
    else:
        sys.stdout.write(text)
    command = []
if command:
    sys.exit(f"{args.sdc}: ends inside a continued line")
print(f"{args.sdc}: {dropped} commands with '{args.comment}' left out", file=sys.stderr)
