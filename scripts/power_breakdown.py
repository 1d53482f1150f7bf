#!/usr/bin/env python3
"""Power of the standard cells of a sign-off folder by class, unit and threshold voltage, with the clock gates,
quiet free-running registers and signal wire."""
import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys

from repair_breakdown import step_of
from size_by_class import OUTPUT_PINS, UNIT_GROUPS, cell_class, read_netlist, unit_of

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
QUIET_LIMIT = 0.05


def plain(name):
    return name.replace("\\", "")


def read_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_spef(path):
    """Total capacitance of every net in farads, by plain name."""
    names = {}
    caps = {}
    scale = 1e-12
    section = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "nets"
            words = line.split()
            net = words[1]
            caps[plain(names.get(net, net))] = float(words[2]) * scale
        elif section == "map" and line.startswith("*"):
            words = line.split(None, 1)
            if len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].strip()
            elif not words[0][1:].isdigit():
                section = None
    return caps


def read_lef(paths):
    """Size and pin centres of every master, in microns."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                if rects:
                    pins[pin] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                 (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
            masters[name] = ((float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins)
    return masters


def orient(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def read_liberty(paths):
    """Input pin capacitance in farads by (cell, pin), and the nominal voltage."""
    caps = {}
    voltage = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        scale = 1e-15
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                stripped = line.strip()
                if stripped.startswith("capacitive_load_unit"):
                    match = re.search(r"\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", stripped)
                    scale = float(match.group(1)) * {"ff": 1e-15, "pf": 1e-12}[match.group(2).lower()]
                elif stripped.startswith("nom_voltage") and voltage is None:
                    voltage = float(re.search(r":\s*([\d.]+)", stripped).group(1))
                elif stripped.startswith("cell"):
                    match = re.match(r"cell\s*\(\s*\"?([^\")]+)", stripped)
                    if match:
                        cell, pin = match.group(1), None
                elif stripped.startswith(("pin", "bus")):
                    match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)", stripped)
                    if match:
                        pin = match.group(1)
                elif stripped.startswith("capacitance") and cell and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(re.search(r":\s*([-\d.eE+]+)", stripped).group(1)) * scale
    return caps, voltage


def read_def(path):
    """Placement of every component and port, and the connections and routed length of every net."""
    units = 1000
    places = {}
    ports = {}
    nets = {}
    section = None
    statement = []

    def finish(text):
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if match:
                places[plain(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                int(match.group(4)) / units, match.group(5))
        elif section == "PINS":
            match = re.search(r"-\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if match:
                ports[plain(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)
        elif section == "NETS":
            head, _, routing = text.partition(" + ")
            name = plain(head.split()[1])
            pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            length = 0
            for points in re.findall(r"(?:ROUTED|NEW)\s+M\d+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)",
                                     routing):
                previous = None
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous:
                        length += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
            nets[name] = (pins, length / units, "USE CLOCK" in routing)

    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if statement:
                finish(" ".join(statement))
            statement = []
            section = None
            continue
        if words[0] == "-" and statement:
            finish(" ".join(statement))
            statement = []
        statement.append(line.strip())
    return places, ports, nets


def table(title, header, rows, out):
    print(file=out)
    print(title, file=out)
    text = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    left = [column == 0 or any(not re.fullmatch(r"[-+\d.,/% xe]*", row[column]) for row in text[1:])
            for column in range(len(header))]
    for index, row in enumerate(text):
        cells = [cell.ljust(width) if is_left else cell.rjust(width)
                 for cell, width, is_left in zip(row, widths, left)]
        print("  " + "  ".join(cells).rstrip(), file=out)
        if index == 0:
            print("  " + "  ".join("-" * width for width in widths), file=out)


def uw(watts):
    return f"{watts * 1e6:.1f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the design's sign-off folder, such as build/signoff/napoli")
    parser.add_argument("--run", default="", help="the name of the sign-off run, for the title line")
    parser.add_argument("--lef", action="append", help="LEF files (default: every LEF of the ASAP7 platform)")
    args = parser.parse_args()
    folder = args.folder.rstrip("/")
    out = sys.stdout

    power = read_power(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    instances = read_netlist(os.path.join(folder, "layout", "final.v"))
    wire_caps = read_spef(os.path.join(folder, "parasitics", "TT.spef"))
    places, ports, def_nets = read_def(os.path.join(folder, "layout", "final.def"))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    masters = read_lef(args.lef or sorted(glob.glob(os.path.join(platform, "*.lef"))))
    liberty_files = re.findall(r'"([^"]+\.lib(?:\.gz)?)"', open(os.path.join(folder, "power", "power.tcl")).read())
    pin_caps, voltage = read_liberty(liberty_files)
    if not (power and activity and instances and wire_caps and def_nets):
        raise SystemExit("FAIL  an input of " + folder + " is empty")

    run = f" (run {args.run})" if args.run else ""
    print(f"Generated by scripts/power_breakdown.py from {folder}{run}", file=out)
    print(f"TT corner, {voltage:g} V, on the sign-off workload's activity. Macros (fakeram*) are left out of every "
          "figure.", file=out)

    # CONNECTIVITY
    driver = {}
    loads = collections.defaultdict(list)
    index_of = {}
    for index, (master, name, pins) in enumerate(instances):
        index_of[name] = index
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                net = plain(net)
                bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                if pin in OUTPUT_PINS:
                    driver[net] = (index, bit)
                else:
                    loads[net].append((index, bit))

    def rate(net):
        if net in driver:
            index, pin = driver[net]
            return activity.get(instances[index][1] + "." + pin, (0.0, 0.0))[0]
        return activity.get(net, (0.0, 0.0))[0]

    def out_nets(index):
        return [plain(nets[0]) for pin, nets in instances[index][2].items() if pin in OUTPUT_PINS and nets]

    # CLOCK TREE
    # Walk from each clock port through buffers, inverters and clock gates; every other pin reached is a sink
    clock_rate = activity["clk"][0]
    cycles = clock_rate / 2
    tree_cells = {}
    clock_nets = {}
    register_clock = {}
    clock_gates = set()
    sram_leaves = collections.Counter()
    odd_sinks = collections.Counter()
    for root in ("clk", "pclk"):
        frontier = [(root, None, 0)]
        while frontier:
            net, gate, level = frontier.pop()
            clock_nets[net] = (root, gate)
            for index, pin in loads.get(net, []):
                master, name, pins = instances[index]
                kind = cell_class(master)
                if kind in ("buffers", "inverters"):
                    tree_cells[index] = (root, gate, level + 1)
                    frontier.extend((following, gate, level + 1) for following in out_nets(index))
                elif kind == "clock gates" and pin == "CLK":
                    tree_cells[index] = (root, gate, level + 1)
                    clock_gates.add(index)
                    frontier.extend((following, index, level + 1) for following in out_nets(index))
                elif kind == "flops" and pin == "CLK":
                    register_clock[index] = (root, gate)
                elif kind == "macros":
                    sram_leaves[(root, "gated" if gate is not None else "free")] += 1
                else:
                    odd_sinks[f"{master} {pin}"] += 1

    # CLASSES
    def class_of(index):
        master, name, pins = instances[index]
        kind = cell_class(master)
        if kind == "clock gates":
            return "clock gates"
        if kind == "flops":
            root, gate = register_clock.get(index, (None, None))
            if gate is not None:
                return "registers behind a clock gate"
            return "registers on free-running clk" if root == "clk" else \
                "registers on pclk" if root == "pclk" else "registers with no traced clock"
        if index in tree_cells:
            root, gate, level = tree_cells[index]
            if root == "pclk":
                return "clock tree buffers and inverters (pclk)"
            return "clock tree buffers and inverters (clk, " + ("free-running)" if gate is None else "behind gates)")
        if kind in ("fill", "taps"):
            return "fill, decap and taps"
        step = step_of(name)
        if step == "hold repair":
            return "hold cells"
        if step == "electrical repair":
            return "electrical-repair buffers"
        if step in ("port buffers", "scan port buffers"):
            return "port buffers"
        if step == "timing buffering":
            return "timing buffers and inverters"
        return "other combinational logic"

    classes = ["clock tree buffers and inverters (clk, free-running)",
               "clock tree buffers and inverters (clk, behind gates)", "clock tree buffers and inverters (pclk)",
               "clock gates",
               "registers behind a clock gate", "registers on free-running clk", "registers on pclk",
               "registers with no traced clock", "hold cells", "electrical-repair buffers", "port buffers",
               "timing buffers and inverters", "other combinational logic", "fill, decap and taps"]

    # Each logic cell goes to the unit of the nearest register, clock gate or macro that it feeds, as in
    # size_by_class.py
    owner = {}
    frontier = []
    for index, (master, name, pins) in enumerate(instances):
        if cell_class(master) in ("flops", "clock gates", "macros"):
            owner[index] = unit_of(name)
            frontier.append(index)
    while frontier:
        following = []
        for index in frontier:
            for pin, nets in instances[index][2].items():
                if pin in OUTPUT_PINS or pin == "CLK":
                    continue
                for net in nets:
                    source = driver.get(plain(net))
                    if source is None or source[0] in owner or source[0] in tree_cells:
                        continue
                    if cell_class(instances[source[0]][0]) in ("flops", "clock gates", "macros"):
                        continue
                    owner[source[0]] = owner[index]
                    following.append(source[0])
        frontier = following

    # Cells on paths to output ports feed no register: they go to the unit of the cell that drives them
    for index, (master, name, pins) in enumerate(instances):
        if index in owner or index in tree_cells:
            continue
        cursor = index
        for _ in range(200):
            inputs = [plain(nets[0]) for pin, nets in instances[cursor][2].items() if pin not in OUTPUT_PINS and nets]
            source = next((driver[net][0] for net in inputs if net in driver), None)
            if source is None or source in tree_cells:
                break
            if source in owner:
                owner[index] = owner[source]
                break
            cursor = source

    def unit_for(index):
        if index in tree_cells and index not in clock_gates:
            return "clock tree"
        return owner.get(index, "ports only")

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]))
    by_vt = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    instance_class = {}
    missing = []
    for index, (master, name, pins) in enumerate(instances):
        if cell_class(master) == "macros":
            continue
        if name not in power:
            missing.append(name)
            continue
        kind = class_of(index)
        instance_class[index] = kind
        figures = power[name][1:]
        for row in (by_class[kind], by_unit[unit_for(index)][kind]):
            row[0] += 1
            for column in range(4):
                row[column + 1] += figures[column]
        if not master.startswith(PHYSICAL):
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            group = "clock tree and gates" if index in tree_cells else \
                "registers" if kind.startswith("registers") else "combinational"
            by_vt[flavour.group(1) if flavour else "?"][group][0] += 1
            by_vt[flavour.group(1) if flavour else "?"][group][1] += figures[2]
    # Fill, decap and taps are in the power table but not in the netlist
    extra = []
    for name, row in power.items():
        if name in index_of or row[0].startswith("fakeram"):
            continue
        if not row[0].startswith(PHYSICAL):
            extra.append(name)
            continue
        for target in (by_class["fill, decap and taps"], by_unit["fill, decap and taps"]["fill, decap and taps"]):
            target[0] += 1
            for column in range(4):
                target[column + 1] += row[column + 1]
    if missing or extra:
        print(f"FAIL  {len(missing)} netlist instances have no power row and {len(extra)} power rows no instance",
              file=out)

    total = [sum(row[column] for row in by_class.values()) for column in range(5)]
    report = json.load(open(os.path.join(folder, "report.json")))
    signoff_mw = report["figures"]["logic_and_clock_power_mw"]
    verdict = "PASS" if abs(total[4] * 1e3 - signoff_mw) < 5e-4 else "FAIL"
    print(f"{verdict}  total of the non-macro instances {total[4] * 1e3:.3f} mW, sign-off logic_and_clock_power_mw "
          f"{signoff_mw:.3f} mW (clock {report['figures']['clock_power_mw']:.3f}, registers "
          f"{report['figures']['sequential_power_mw']:.3f}, combinational "
          f"{report['figures']['combinational_power_mw']:.3f})", file=out)
    print(f"clk {clock_rate:.5g} transitions/s, so {cycles / 1e6:.1f} M cycles/s on the workload; a toggle rate per "
          "cycle is transitions/s divided by that", file=out)

    # 1. BY CLASS
    rows = []
    for kind in classes:
        row = by_class.get(kind)
        if not row or not row[0]:
            continue
        rows.append([kind, row[0], uw(row[1]), uw(row[2]), uw(row[3]), uw(row[4]), share(row[4], total[4])])
    rows.append(["all", total[0], uw(total[1]), uw(total[2]), uw(total[3]), uw(total[4]), "100.0%"])
    table("1. POWER BY CLASS (uW)", ["class", "cells", "internal", "switching", "leakage", "total", "share"], rows, out)

    # Clock wire
    clock_wire_cap = sum(wire_caps.get(net, 0.0) for net in clock_nets)
    rows = []
    for label, pick in (("clk, free-running part", lambda root, gate: root == "clk" and gate is None),
                        ("clk, behind clock gates", lambda root, gate: root == "clk" and gate is not None),
                        ("pclk", lambda root, gate: root == "pclk")):
        nets = [net for net, (root, gate) in clock_nets.items() if pick(root, gate)]
        wire = sum(wire_caps.get(net, 0.0) for net in nets)
        pins = sum(pin_caps.get((instances[i][0], p.split("[")[0]), 0.0) for net in nets for i, p in loads.get(net, []))
        wire_power = sum(0.5 * wire_caps.get(net, 0.0) * voltage ** 2 * rate(net) for net in nets)
        pin_power = sum(0.5 * pin_caps.get((instances[i][0], p.split("[")[0]), 0.0) * voltage ** 2 * rate(net)
                        for net in nets for i, p in loads.get(net, []))
        drivers = {driver[net][0] for net in nets if net in driver}
        reported = sum(power[instances[i][1]][2] for i in drivers)
        length = sum(def_nets.get(net, ((), 0, False))[1] for net in nets)
        rows.append([label, len(nets), f"{wire * 1e15:.0f}", f"{length:.0f}", f"{pins * 1e15:.0f}", uw(wire_power),
                     uw(pin_power), uw(wire_power + pin_power), uw(reported)])
    table("Clock wire: nets from the clock ports to the sinks, capacitance (fF) from the SPEF, pin capacitance from "
          "Liberty, switching power 0.5 C V^2 x transitions/s (uW), against the switching_w of the cells that drive "
          "those nets (clock tree buffers and clock gates; the ports' own nets have no driving cell)",
          ["clock nets", "nets", "wire fF", "wire um", "pins fF", "wire uW", "pins uW", "derived uW",
           "drivers' switching_w"], rows, out)
    print(f"  clock wire total {clock_wire_cap * 1e15:.0f} fF over "
          f"{sum(def_nets.get(net, ((), 0, False))[1] for net in clock_nets):.0f} um; DEF nets marked USE CLOCK "
          f"{sum(1 for net in def_nets.values() if net[2])}, traced clock nets {len(clock_nets)}", file=out)
    if odd_sinks:
        print("  other pins on clock nets: " + ", ".join(f"{k} x{v}" for k, v in odd_sinks.most_common()), file=out)

    # Load on the clock nets by the kind of pin
    pin_loads = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for net, (root, gate) in clock_nets.items():
        part = "pclk" if root == "pclk" else "clk free" if gate is None else "clk gated"
        for index, pin in loads.get(net, []):
            master = instances[index][0]
            kind = {"flops": "register CLK", "clock gates": "clock gate CLK", "macros": "SRAM clk",
                    "buffers": "buffer input", "inverters": "inverter input"}.get(cell_class(master), "other")
            cap = pin_caps.get((master, pin.split("[")[0]), 0.0)
            row = pin_loads[(part, kind)]
            row[0] += 1
            row[1] += cap
            row[2] += 0.5 * cap * voltage ** 2 * rate(net)
    rows = [[part, kind, row[0], f"{row[1] * 1e15:.0f}", uw(row[2])]
            for (part, kind), row in sorted(pin_loads.items())]
    table("Clock pin load by the kind of pin (Liberty capacitance, switching power at the net's rate)",
          ["clock nets", "pin", "pins", "fF", "uW"], rows, out)

    # Derived switching power of every net, against the cells' switching_w
    derived = collections.Counter()
    reported = collections.Counter()
    for net, (index, pin) in driver.items():
        if index not in instance_class:
            continue
        cap = wire_caps.get(net, 0.0) + sum(pin_caps.get((instances[i][0], p.split("[")[0]), 0.0)
                                            for i, p in loads.get(net, []))
        derived[instance_class[index]] += 0.5 * cap * voltage ** 2 * rate(net)
    for index, kind in instance_class.items():
        reported[kind] += power[instances[index][1]][2]
    rows = [[kind, uw(reported[kind]), uw(derived[kind]), share(derived[kind], reported[kind])]
            for kind in classes if reported[kind] or derived[kind]]
    rows.append(["all", uw(sum(reported.values())), uw(sum(derived.values())),
                 share(sum(derived.values()), sum(reported.values()))])
    table("Check of the switching formula on every driven net (wire and pin capacitance)",
          ["class of the driver", "switching_w", "derived", "derived/reported"], rows, out)
    print("  a net into an output port also carries the port's load from power/ports.sdc, which the derived figure "
          "leaves out", file=out)

    # 2. BY UNIT
    units = [group for group, _ in UNIT_GROUPS] + ["other", "ports only", "clock tree"]
    columns = [("clock gates", ("clock gates",)), ("gated regs", ("registers behind a clock gate",)),
               ("free regs", ("registers on free-running clk", "registers on pclk", "registers with no traced clock")),
               ("clock tree", tuple(k for k in classes if k.startswith("clock tree"))),
               ("repair and hold", ("hold cells", "electrical-repair buffers", "port buffers",
                                    "timing buffers and inverters")),
               ("other logic", ("other combinational logic", "fill, decap and taps"))]
    rows = []
    gated_all = by_class["registers behind a clock gate"][0]
    registers_all = sum(row[0] for kind, row in by_class.items() if kind.startswith("registers"))
    for unit in units:
        kinds = by_unit.get(unit)
        if not kinds:
            continue
        unit_total = sum(row[4] for row in kinds.values())
        cells = [uw(sum(kinds[k][4] for k in members if k in kinds)) for _, members in columns]
        registers = sum(kinds[k][0] for k in kinds if k.startswith("registers"))
        gated = kinds["registers behind a clock gate"][0] if "registers behind a clock gate" in kinds else 0
        rows.append([unit, sum(row[0] for row in kinds.values()), f"{gated}/{registers}"] + cells +
                    [uw(unit_total), share(unit_total, total[4])])
    sums = [sum(by_class[k][4] for k in members if k in by_class) for _, members in columns]
    rows.append(["all", sum(row[1] for row in rows), f"{gated_all}/{registers_all}"] +
                [uw(value) for value in sums] + [uw(total[4]), "100.0%"])
    table("2. POWER BY UNIT (uW; logic goes to the unit of the register that it feeds, or on paths to output ports "
          "of the register that drives it)",
          ["unit", "cells", "gated/all regs"] + [name for name, _ in columns] + ["total", "share"], rows, out)
    rows = []
    for unit in units:
        kinds = by_unit.get(unit)
        if not kinds:
            continue
        sums = [sum(row[column] for row in kinds.values()) for column in range(1, 5)]
        rows.append([unit] + [uw(value) for value in sums])
    rows.append(["all"] + [uw(total[column]) for column in range(1, 5)])
    table("Power by unit and component (uW)", ["unit", "internal", "switching", "leakage", "total"], rows, out)

    # 3. LEAKAGE BY THRESHOLD VOLTAGE
    groups = ["clock tree and gates", "registers", "combinational"]
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    leak_total = sum(group[1] for flavour in by_vt.values() for group in flavour.values())
    rows = []
    for flavour in ("R", "L", "SL", "?"):
        if flavour not in by_vt:
            continue
        cells = sum(group[0] for group in by_vt[flavour].values())
        leak = sum(group[1] for group in by_vt[flavour].values())
        rows.append([names.get(flavour, flavour), cells, uw(leak), share(leak, leak_total),
                     f"{leak / cells * 1e9:.2f}" if cells else "-"] +
                    [f"{by_vt[flavour][g][0]} / {uw(by_vt[flavour][g][1])}" for g in groups])
    table("3. LEAKAGE BY THRESHOLD VOLTAGE (standard cells without fill, decap and taps; uW)",
          ["Vt", "cells", "leakage", "share", "nW per cell"] + [f"{g} (cells / uW)" for g in groups], rows, out)

    # 4. CLOCK GATES
    behind = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for index, (root, gate) in register_clock.items():
        if gate is not None:
            behind[gate][0] += 1
            behind[gate][2] += power[instances[index][1]][4]
    for index, (root, gate, level) in tree_cells.items():
        if gate is not None and index not in clock_gates:
            behind[gate][1] += 1
            behind[gate][3] += power[instances[index][1]][4]
    rows = []
    for index in sorted(clock_gates, key=lambda i: (-behind[i][0], instances[i][1])):
        master, name, pins = instances[index]
        enable = activity.get(name + ".ENA", (0.0, 0.0))
        gclk = activity.get(name + ".GCLK", (0.0, 0.0))[0]
        rows.append([name, master.split("_ASAP7")[0], f"{enable[1]:.3f}", f"{gclk / 1e6:.1f}",
                     f"{gclk / clock_rate:.3f}", behind[index][0], behind[index][1], uw(power[name][4]),
                     uw(behind[index][3]), uw(behind[index][2])])
    table("4. CLOCK GATES by registers behind (ENA static probability; GCLK transitions/s and as a fraction of "
          "clk's; power in uW)",
          ["clock gate", "cell", "ENA prob", "GCLK M/s", "GCLK/clk", "registers", "buffers", "gate uW",
           "buffers uW", "registers uW"], rows, out)
    gated_registers = sum(row[0] for row in behind.values())
    print(f"  {len(clock_gates)} clock gates, {gated_registers} registers and "
          f"{sum(row[1] for row in behind.values())} buffers behind them; SRAM clock pins: "
          + ", ".join(f"{root} {kind} {count}" for (root, kind), count in sorted(sram_leaves.items())), file=out)

    # 5. QUIET FREE-RUNNING REGISTERS
    quiet = collections.defaultdict(lambda: [0, 0.0, 0.0, "", 0])
    quiet_units = collections.defaultdict(lambda: [0, 0.0])
    free_units = collections.defaultdict(lambda: [0, 0.0])
    for index, (root, gate) in register_clock.items():
        if root != "clk" or gate is not None:
            continue
        master, name, pins = instances[index]
        toggles = max((activity.get(name + "." + pin, (0.0, 0.0))[0] for pin in ("Q", "QN") if pin in pins), default=0.0) / cycles
        unit = unit_of(name)
        free_units[unit][0] += 1
        free_units[unit][1] += power[name][4]
        if toggles >= QUIET_LIMIT:
            continue
        register = re.sub(r"\$.*$", "", name)
        register = re.sub(r"(\[\d+\])+$", "", register)
        register = re.sub(r"\[\d+\]", "[*]", register)
        row = quiet[register]
        row[0] += 1
        row[1] += power[name][4]
        row[2] += toggles
        row[3] = unit
        row[4] += "$_DFFE" in name or "$_SDFFE" in name or "$_SDFFCE" in name
        quiet_units[unit][0] += 1
        quiet_units[unit][1] += power[name][4]
    quiet_count = sum(row[0] for row in quiet.values())
    quiet_power = sum(row[1] for row in quiet.values())
    free_count = sum(row[0] for row in free_units.values())
    free_power = sum(row[1] for row in free_units.values())
    ordered = sorted(quiet.items(), key=lambda item: -item[1][1])
    shown = 40
    rows = [[register, row[0], row[4], uw(row[1]), f"{row[2] / row[0]:.4f}"] for register, row in ordered[:shown]]
    if len(ordered) > shown:
        rest = ordered[shown:]
        rows.append([f"{len(rest)} more registers", sum(r[0] for _, r in rest), sum(r[4] for _, r in rest),
                     uw(sum(r[1] for _, r in rest)), f"{sum(r[2] for _, r in rest) / sum(r[0] for _, r in rest):.4f}"])
    enables = sum(row[4] for row in quiet.values())
    table(f"5. FREE-RUNNING clk REGISTERS WHOSE OUTPUT TOGGLES ON FEWER THAN {QUIET_LIMIT:.0%} OF CYCLES, by register "
          f"({len(quiet)} registers, {quiet_count} bits of {free_count} free clk bits, {uw(quiet_power)} of "
          f"{uw(free_power)} uW; {enables} of the bits are enable registers, $_DFFE and the like)",
          ["register", "bits", "enable bits", "uW", "toggles per cycle"], rows, out)
    rows = []
    for unit in units:
        if unit not in free_units:
            continue
        rows.append([unit, free_units[unit][0], uw(free_units[unit][1]), quiet_units[unit][0],
                     uw(quiet_units[unit][1]), share(quiet_units[unit][1], free_units[unit][1])])
    rows.append(["all", free_count, uw(free_power), quiet_count, uw(quiet_power), share(quiet_power, free_power)])
    table("Quiet free-running registers by unit (uW)",
          ["unit", "free bits", "free uW", "quiet bits", "quiet uW", "quiet share"], rows, out)

    # 6. SIGNAL WIRE
    def net_class(net):
        if net in clock_nets:
            return "clock nets"
        if net not in driver:
            return "input ports" if net in activity else "no driver"
        index = driver[net][0]
        kind = instance_class.get(index)
        if kind is None:
            return "SRAM outputs"
        if kind.startswith("registers"):
            return "registers"
        return {"electrical-repair buffers": "electrical-repair buffers", "timing buffers and inverters":
                "timing buffers and inverters", "hold cells": "hold cells", "port buffers": "port buffers"}.get(
            kind, "other logic")

    def net_unit(net):
        if net in clock_nets:
            return "clock tree"
        if net not in driver:
            return "ports only"
        index = driver[net][0]
        if cell_class(instances[index][0]) == "macros":
            return unit_of(instances[index][1])
        return unit_for(index)

    wire_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    wire_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for net, (pins, length, is_clock) in def_nets.items():
        if net not in wire_caps:
            continue
        cap = wire_caps[net]
        switching = 0.5 * cap * voltage ** 2 * rate(net)
        for row in (wire_class[net_class(net)], wire_unit[net_unit(net)]):
            row[0] += 1
            row[1] += cap
            row[2] += length
            row[3] += switching
    all_cap = sum(row[1] for row in wire_class.values())
    all_length = sum(row[2] for row in wire_class.values())
    all_switching = sum(row[3] for row in wire_class.values())
    order = ["clock nets", "registers", "SRAM outputs", "input ports", "port buffers", "electrical-repair buffers",
             "timing buffers and inverters", "hold cells", "other logic", "no driver"]
    rows = [[kind, wire_class[kind][0], f"{wire_class[kind][1] * 1e12:.2f}", share(wire_class[kind][1], all_cap),
             f"{wire_class[kind][2] / 1e3:.1f}", f"{wire_class[kind][1] * 1e15 / wire_class[kind][2]:.3f}"
             if wire_class[kind][2] else "-", uw(wire_class[kind][3])] for kind in order if kind in wire_class]
    rows.append(["all", sum(row[0] for row in wire_class.values()), f"{all_cap * 1e12:.2f}", "100.0%",
                 f"{all_length / 1e3:.1f}", f"{all_cap * 1e15 / all_length:.3f}", uw(all_switching)])
    table("6. SIGNAL WIRE by the driver of the net (SPEF capacitance, DEF routed length, wire switching power "
          "0.5 C V^2 x transitions/s)", ["driven by", "nets", "pF", "share", "mm", "fF/um", "wire uW"], rows, out)
    rows = [[unit, wire_unit[unit][0], f"{wire_unit[unit][1] * 1e12:.2f}", share(wire_unit[unit][1], all_cap),
             f"{wire_unit[unit][2] / 1e3:.1f}", uw(wire_unit[unit][3])] for unit in units if unit in wire_unit]
    table("Signal wire by the unit of the driver", ["unit", "nets", "pF", "share", "mm", "wire uW"], rows, out)

    def pin_position(inst, pin):
        if inst == "PIN":
            return ports.get(pin)
        place = places.get(inst)
        if place is None:
            return None
        master, x, y, orientation = place
        (width, height), pins = masters.get(master, ((0.0, 0.0), {}))
        px, py = pins.get(pin, (width / 2, height / 2))
        px, py = orient(px, py, width, height, orientation)
        return x + px, y + py

    rows = []
    for net in sorted(wire_caps, key=lambda n: -wire_caps[n])[:20]:
        pins, length, is_clock = def_nets.get(net, ([], 0.0, False))
        points = [p for p in (pin_position(inst, pin) for inst, pin in pins) if p]
        spread = f"{max(p[0] for p in points) - min(p[0] for p in points):.0f} x " \
                 f"{max(p[1] for p in points) - min(p[1] for p in points):.0f}" if points else "-"
        if net in driver:
            index, pin = driver[net]
            source = f"{instances[index][0].split('_ASAP7')[0]} {instances[index][1]}"
        else:
            source = "port"
        switching = 0.5 * wire_caps[net] * voltage ** 2 * rate(net)
        kinds = collections.Counter(instances[i][0].split("_ASAP7")[0] + " " + re.sub(r"\[\d+\]$", "", p)
                                    for i, p in loads.get(net, []))
        sinks = ", ".join(f"{kind} x{count}" if count > 1 else kind for kind, count in kinds.most_common(2))
        if len(kinds) > 2:
            sinks += ", ..."
        rows.append([net, source, sinks, spread, f"{length:.0f}", f"{wire_caps[net] * 1e15:.1f}",
                     f"{rate(net) / cycles:.3f}", uw(switching)])
    table("The 20 nets of largest capacitance (spread of the pins in um; toggles per clk cycle; wire switching uW)",
          ["net", "driver", "loads", "spread um", "routed um", "fF", "toggles", "uW"], rows, out)
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
