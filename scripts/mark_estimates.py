#!/usr/bin/env python3
"""Marks the figures of a block's timing model that rest on the typical-only SRAM views, and states its source."""

import argparse
import re
import sys

NOTE = "estimate: timed to or from an SRAM macro, whose view is typical only"


def read_ports(path):
    ports = []
    periods = []
    for line in open(path):
        words = line.split()
        if words[0] in ("input", "output") and len(words) == 5:
            if words[4] != "0":
                ports.append(words[1])
        elif words[0] == "period" and len(words) == 6:
            if words[3] != "0":
                periods.append(words[1])
        elif words[0] not in ("power", "ground"):
            sys.exit(f"{path}: unreadable line: {line.rstrip()}")
    return ports, periods


def tree_delays(text, clock):
    """The min and max clock tree path of a clock pin's rising edge at the least input transition."""
    pin = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % re.escape(clock), text, re.S)
    if not pin:
        sys.exit(f"no pin {clock} in the model")
    delays = {}
    for kind in ("min", "max"):
        group = re.search(r"timing_type : %s_clock_tree_path;(.*?)\n      \}" % kind, pin.group(1), re.S)
        if not group:
            sys.exit(f"no {kind}_clock_tree_path on {clock}")
        table = re.search(r'cell_rise\(\w+\) \{\s*values\("([-\d.]+)', group.group(1))
        if not table:
            sys.exit(f"no rising {kind}_clock_tree_path table on {clock}")
        delays[kind] = float(table.group(1))
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the model as written")
    parser.add_argument("--ports", required=True, help="ports and periods with their SRAM paths, from the same session")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--layout", required=True, help="name of the layout, for the header")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.lib).read()
    ports, periods = read_ports(arguments.ports)

    # PIN AND PERIOD MARKS
    for port in ports:
        text, count = re.subn(r'(\n( *)pin\("%s"\) \{\n)' % re.escape(port), r"\1\2  /* %s */\n" % NOTE, text)
        if count != 1:
            sys.exit(f"pin {port} found {count} times in the model")
    for clock in periods:
        pin = text.index(f'pin("{clock}") {{')
        at = text.index("timing_type : minimum_period;", pin)
        text = text[:at] + f"/* {NOTE} */\n        " + text[at:]

    # HEADER
    if sram := len(ports) + len(periods):
        resting = (f"{len(ports)} ports and the minimum period of {len(periods)} clocks rest on the SRAM views and are "
                   f"marked as estimates")
    else:
        resting = ("No port is timed to or from an SRAM and no minimum period is set by an SRAM path, so no figure "
                   "rests on the typical-only SRAM views")
    trees = []
    for clock in arguments.clocks:
        delays = tree_delays(text, clock)
        trees.append(f"{clock} {delays['min']:.1f} to {delays['max']:.1f} ps")
    header = [
        f"Timing model of napoli at the {arguments.corner} corner, written from {arguments.layout}",
        "with its extracted parasitics and the func constraints without set_driving_cell.",
        f"{resting}.",
        "Clock insertion delay is carried by the clock tree path arcs, for an ideal rising edge:",
        ", ".join(trees) + " (min to max).",
    ]
    comment = f"napoli at {arguments.corner}; " + (f"{sram} figures on SRAM paths are estimates" if sram else
                                                   "no figure rests on the typical-only SRAM views")
    text, count = re.subn(r'^  comment : "";$', f'  comment : "{comment}";', text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no empty library comment in the model")
    library = re.search(r"^library \(\w+\) \{\n", text, re.M)
    if not library:
        sys.exit("no library group in the model")
    block = "  /* " + "\n     ".join(header) + " */\n"
    text = text[:library.end()] + block + text[library.end():]

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"{arguments.out}: {resting}. Insertion {', '.join(trees)}")


if __name__ == "__main__":
    main()
