#!/usr/bin/env python3
"""Instance count of napoli by class and unit, from the synthesized netlist and the final DEF."""
import argparse
import collections
import re

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
UNIT_GROUPS = [
    ("left and corner context", ("u_left_context",)),
    ("left warp context", ("u_warp_unit.u_left",)),
    ("warp solver and gain channels", ("u_warp_unit.u_solver",)),
    ("warp lanes", ("u_warp_unit.g_lane",)),
    ("candidate stack and merge", ("u_candidate_stack",)),
    ("candidate rank", ("u_candidate_rank",)),
    ("MV bank", ("u_mv_bank",)),
    ("list output", ("u_list_output",)),
    ("rest of the warp unit", ("u_warp_unit",)),
    ("line buffers and temporal", ("u_above_motion_buffer", "u_temporal_buffer", "u_spatial_scan")),
    ("update, queue, sequencer", ("u_motion_update", "u_header_queue", "u_sequencer")),
    ("APB and crossing", ("u_apb_registers", "u_config_sync", "u_clk_reset", "u_pclk_reset")),
]


def unit_of(name):
    for group, prefixes in UNIT_GROUPS:
        for prefix in prefixes:
            if name.startswith(prefix + ".") or name.startswith(prefix + "["):
                return group
    return "other"


CLASS_PREFIXES = [
    (("DFF", "SDF"), "flops"),
    (("ICG",), "clock gates"),
    (("INV",), "inverters"),
    (("BUF",), "buffers"),
    (("HB",), "hold delay cells"),
    (("TAPCELL",), "taps"),
    (("TIE",), "ties"),
    (("FILLER", "DECAP"), "fill"),
    (("fakeram",), "macros"),
]


def cell_class(master):
    base = master.split("_ASAP7")[0]
    for prefixes, name in CLASS_PREFIXES:
        if base.startswith(prefixes):
            return name
    return "logic"


def origin_of(name):
    """The step that added a cell, from the prefix that the flow gives its name."""
    if name.startswith(("clkbuf", "clkload", "cts", "clock_")):
        return "clock tree"
    if name.startswith("scan_") and name.endswith("_buffer"):
        return "scan port buffers"
    if name.startswith("hold"):
        return "hold repair"
    if name.startswith(("rebuffer", "split", "load_slew", "wire", "max_length", "gate", "input", "output", "place",
                        "sizeup", "clone", "buffer", "remap")):
        return "timing and electrical repair"
    if name.startswith(("\\", "_", "u_")):
        return "synthesis"
    return "other: " + re.sub(r"[0-9_]+$", "", name)


def read_netlist(path):
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body, re.S):
            pins[pin] = re.findall(r"[\\\w][^\s,{}]*", nets)
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    if not instances:
        raise SystemExit("FAIL  no instances read from " + args.netlist)
    driver = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = index

    # Each logic cell goes to the unit of the nearest register or macro that it feeds
    owner = {}
    frontier = []
    for index, (master, name, pins) in enumerate(instances):
        if cell_class(master) in ("flops", "clock gates", "macros"):
            owner[index] = unit_of(name)
            frontier.append(index)
    while frontier:
        next_frontier = []
        for index in frontier:
            master, name, pins = instances[index]
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or pin == "CLK":
                    continue
                for net in nets:
                    source = driver.get(net)
                    if source is None or source in owner:
                        continue
                    if cell_class(instances[source][0]) in ("flops", "clock gates", "macros"):
                        continue
                    owner[source] = owner[index]
                    next_frontier.append(source)
        frontier = next_frontier

    table = collections.defaultdict(collections.Counter)
    for index, (master, name, pins) in enumerate(instances):
        table[owner.get(index, "ports only")][cell_class(master)] += 1

    flop_outputs = set()
    for master, name, pins in instances:
        if cell_class(master) == "flops":
            flop_outputs.update(pins.get("QN", []))
    qn_inverters = sum(1 for master, name, pins in instances
                       if cell_class(master) == "inverters" and pins.get("A", [None])[0] in flop_outputs)

    columns = ["flops", "clock gates", "inverters", "buffers", "logic", "ties"]
    print("unit," + ",".join(columns) + ",total")
    totals = collections.Counter()
    for group in [g for g, _ in UNIT_GROUPS] + ["other", "ports only"]:
        counts = table.get(group)
        if not counts:
            continue
        totals.update(counts)
        standard = sum(counts[c] for c in columns)
        print(group + "," + ",".join(str(counts[c]) for c in columns) + f",{standard}")
    print("all," + ",".join(str(totals[c]) for c in columns) + f",{sum(totals[c] for c in columns)}")
    print(f"inverters on a flop's QN,{qn_inverters}")

    if args.def_file:
        placed = collections.Counter()
        origin = collections.Counter()
        inside = False
        for line in open(args.def_file):
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if inside and match:
                kind = cell_class(match.group(2))
                placed[kind] += 1
                if kind not in ("fill", "macros", "taps"):
                    origin[origin_of(match.group(1))] += 1
        if not placed:
            raise SystemExit("FAIL  no components read from " + args.def_file)
        for name in sorted(placed):
            print(f"placed {name},{placed[name]}")
        print(f"placed without fill and macros,{sum(placed.values()) - placed['fill'] - placed['macros']}")
        for name in sorted(origin):
            print(f"placed from {name},{origin[name]}")
        print(f"placed without fill, macros and taps,{sum(origin.values())}")


if __name__ == "__main__":
    main()
