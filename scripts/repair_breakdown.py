#!/usr/bin/env python3
"""Repair and hold cells of a final netlist, by the step that added them and by the pins that they serve."""
import argparse
import collections
import os
import re
import sys

from size_by_class import cell_class, read_netlist, unit_of

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
FLOP_CLOCK_PINS = {"CLK"}


def step_of(name):
    if name.startswith("rebuffer"):
        return "timing buffering"
    if name.startswith("load_slew"):
        return "electrical repair"
    if name.startswith(("input", "output", "presetn_input")):
        return "port buffers"
    if name.startswith("hold"):
        return "hold repair"
    if name.startswith("clkbuf"):
        return "clock tree"
    if name.startswith("scan_") and name.endswith("_buffer"):
        return "scan port buffers"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", help="writes the end pins of every hold chain, for hold_scenarios.tcl")
    parser.add_argument("--slacks", nargs="*", help="hold_scenarios.tcl outputs, named CORNER_MODE.txt")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    if not instances:
        print("FAIL  no instances read from " + args.netlist)
        return 1
    text = open(args.netlist).read()
    inputs = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", text, re.M))
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", text, re.M))
    output_bits = {re.sub(r"\[\d+\]$", "", name) for name in outputs}
    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        macro = master.startswith("fakeram")
        for pin, nets in pins.items():
            is_output = pin in OUTPUT_PINS or (macro and pin.startswith("rd_out"))
            for position, net in enumerate(nets):
                if is_output:
                    driver[net] = (index, pin)
                else:
                    loads[net].append((index, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"))

    def is_added(index):
        return step_of(instances[index][1]) in ("hold repair", "timing buffering", "electrical repair",
                                                "port buffers", "scan port buffers")

    def out_net(index):
        master, name, pins = instances[index]
        for pin in OUTPUT_PINS:
            if pin in pins:
                return pins[pin][0]
        return None

    def in_net(index):
        master, name, pins = instances[index]
        return pins.get("A", [None])[0]

    def source_of(index):
        """Walks back through added buffers and inverters to the pin that drives the chain."""
        seen = 0
        while index is not None and is_added(index) and seen < 200:
            net = in_net(index)
            found = driver.get(net)
            if found is None:
                return "input port" if re.sub(r"\[\d+\]$", "", net or "") in {re.sub(r"\[\d+\]$", "", i) for i in inputs} \
                    else "port or tie"
            index = found[0]
            seen += 1
        master, name, pins = instances[index]
        kind = cell_class(master)
        if kind == "flops":
            return "flop"
        if kind == "macros":
            return "SRAM"
        if kind == "clock gates":
            return "clock gate"
        return "logic"

    def sinks_of(index, depth=0, found=None):
        """The pins at the far end of a chain of added cells, each as a kind."""
        kinds = collections.Counter()
        net = out_net(index)
        if net is None or depth > 200:
            return kinds
        if re.sub(r"\[\d+\]$", "", net) in output_bits or net in outputs:
            kinds["output port"] += 1
        for load, pin in loads.get(net, []):
            master, name, pins = instances[load]
            if is_added(load) and cell_class(master) in ("buffers", "inverters", "hold delay cells"):
                kinds.update(sinks_of(load, depth + 1, found))
                continue
            if found is not None:
                found.append(name + "/" + pin)
            kind = cell_class(master)
            if kind == "macros":
                kinds["SRAM " + re.sub(r"_in.*|\d+$|\[\d+\]$", "", pin)] += 1
            elif kind == "flops":
                kinds["flop " + pin] += 1
            elif kind == "clock gates":
                kinds["clock gate " + pin] += 1
            else:
                kinds["logic"] += 1
        return kinds

    def clock_leaf(index):
        return instances[index][2].get("CLK", [None])[0]

    # STEPS
    steps = collections.Counter()
    step_kinds = collections.defaultdict(collections.Counter)
    for index, (master, name, pins) in enumerate(instances):
        step = step_of(name)
        if step:
            steps[step] += 1
            step_kinds[step][cell_class(master)] += 1
    print("added cells by step,cells,inverters,buffers,hold delay cells")
    for step, count in steps.most_common():
        kinds = step_kinds[step]
        print(f"{step},{count},{kinds['inverters']},{kinds['buffers']},{kinds['hold delay cells']}")

    # BUFFERS BY THE NET THEY SERVE
    # Each cell of timing buffering (placement and setup repair) and electrical repair counts to the cell that drives
    # its tree: a register (by unit), an SRAM output, an input port or other logic
    roots = collections.defaultdict(collections.Counter)
    for index, (master, name, pins) in enumerate(instances):
        step = step_of(name)
        if step not in ("timing buffering", "electrical repair"):
            continue
        cursor = index
        for _ in range(200):
            found = driver.get(in_net(cursor))
            if found is None or not is_added(found[0]):
                break
            cursor = found[0]
        found = driver.get(in_net(cursor))
        if found is None:
            kind = "input port"
        else:
            root_master, root_name, _ = instances[found[0]]
            root_class = cell_class(root_master)
            if root_class == "flops":
                kind = "register of " + unit_of(root_name)
            elif root_class == "macros":
                kind = "SRAM output"
            else:
                kind = "logic"
        roots[step][kind] += 1
    print()
    print("buffering by the driver of its tree,timing buffering,electrical repair")
    kinds = sorted(set(roots["timing buffering"]) | set(roots["electrical repair"]),
                   key=lambda kind: -(roots["timing buffering"][kind] + roots["electrical repair"][kind]))
    for kind in kinds:
        print(f"{kind},{roots['timing buffering'][kind]},{roots['electrical repair'][kind]}")

    # HOLD CHAINS
    # A chain is the hold cells behind one pin that is not a hold cell; it is named by what drives its head and by
    # the pins that its tail reaches
    chains = collections.Counter()
    chain_cells = collections.Counter()
    index_by_name = {name: index for index, (_, name, _) in enumerate(instances)}
    chain_list = []
    scan_pairs = collections.Counter()
    for index, (master, name, pins) in enumerate(instances):
        if step_of(name) != "hold repair":
            continue
        head = driver.get(in_net(index))
        if head is not None and step_of(instances[head[0]][1]) == "hold repair":
            continue
        length = 0
        cursor = index
        while cursor is not None and step_of(instances[cursor][1]) == "hold repair" and length < 200:
            length += 1
            followers = [load for load, pin in loads.get(out_net(cursor), [])
                         if step_of(instances[load][1]) == "hold repair"]
            cursor = followers[0] if len(followers) == 1 else None
        source = source_of(head[0]) if head is not None else "input port"
        sink_pins = []
        kinds = sinks_of(index, found=sink_pins)
        sink = "mixed" if len(kinds) > 1 else (next(iter(kinds)) if kinds else "none")
        if sink.startswith("SRAM"):
            sink = "SRAM inputs"
        key = f"{source} to {sink}"
        chains[key] += 1
        chain_cells[key] += length
        chain_list.append((key, length, sink_pins))
        if sink == "flop SI" and source == "flop" and head is not None:
            launch = head[0]
            while is_added(launch):
                launch = driver[in_net(launch)][0]
            # The capture flop may stand behind a buffer that repair added after the chain
            capture = index_by_name[next(pin for pin in sink_pins if pin.endswith("/SI")).rsplit("/", 1)[0]]
            same = clock_leaf(launch) == clock_leaf(capture)
            scan_pairs["same leaf" if same else "other leaf"] += 1
    print()
    print("hold chains by source and sink,chains,cells in the first chain segment")
    for key, count in chains.most_common():
        print(f"{key},{count},{chain_cells[key]}")
    if args.pins:
        with open(args.pins, "w") as out:
            for key, length, sink_pins in chain_list:
                for pin in sink_pins:
                    out.write(f"{key}\t{sta_name(pin)}\n")
    if args.slacks:
        slack = {}
        for path in args.slacks:
            scenario = os.path.basename(path).rsplit(".", 1)[0]
            for line in open(path):
                pin, value = line.rstrip("\n").split("\t")
                slack.setdefault(pin, {})[scenario] = float(value)
        scenarios = sorted({s for values in slack.values() for s in values})
        corners = sorted({s.split("_")[0] for s in scenarios})
        binding = collections.defaultdict(collections.Counter)
        for key, length, sink_pins in chain_list:
            values = {}
            for pin in sink_pins:
                for scenario, value in slack.get(sta_name(pin), {}).items():
                    values[scenario] = min(value, values.get(scenario, value))
            if not values:
                binding[key]["no pin timed"] += length
                continue
            least = min(values.values())
            tied = [scenario for scenario, value in values.items() if value <= least + 0.5]
            for corner in {scenario.split("_")[0] for scenario in tied}:
                binding[key][corner] += length
            modes = {scenario.split("_")[1] for scenario in tied}
            binding[key]["both modes" if len(modes) > 1 else modes.pop() + " only"] += length
        columns = corners + ["func only", "shift only", "both modes", "no pin timed"]
        print()
        print("hold cells by the corner and mode of least hold slack at their ends (ties within 0.5 ps count to each),"
              + ",".join(columns))
        for key in chains:
            print(key + "," + ",".join(str(binding[key][column]) for column in columns))
    print()
    print("scan hold chains,launch and capture flops")
    for key, count in scan_pairs.most_common():
        print(f"{key},{count}")

    # SCAN PAIRS
    # Every flop whose SI is read straight from another flop's QN (or through added cells), by leaf
    pairs = collections.Counter()
    for index, (master, name, pins) in enumerate(instances):
        if cell_class(master) != "flops" or "SI" not in pins:
            continue
        found = driver.get(pins["SI"][0])
        if found is None:
            continue
        launch = found[0]
        hops = 0
        while is_added(launch) and hops < 200:
            found = driver.get(in_net(launch))
            if found is None:
                break
            launch = found[0]
            hops += 1
        if cell_class(instances[launch][0]) != "flops":
            continue
        same = clock_leaf(launch) == clock_leaf(index)
        pairs[("same leaf" if same else "other leaf", "with hold cells" if hops else "direct")] += 1
    print()
    print("scan links,with hold cells or not,links")
    for (leaf, cells), count in sorted(pairs.items()):
        print(f"{leaf},{cells},{count}")
    return 0


def sta_name(pin):
    instance, port = pin.rsplit("/", 1)
    return instance.replace("[", "\\[").replace("]", "\\]") + "/" + port


if __name__ == "__main__":
    sys.exit(main())
