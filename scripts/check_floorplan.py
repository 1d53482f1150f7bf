#!/usr/bin/env python3

import argparse
import os
import re
import sys

UTILISATION = 52.0
UTILISATION_SLACK = 1.5
ASPECT = 1.6
HALO = 2.0
MIN_ROW_PIECE = 14.0
ROW_HEIGHT = 0.27
BANK_FACE = 15.0
CORNER_REACH = 5.0
TOP_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MACROS = {"fakeram7_128x64": 4, "fakeram_256x64": 8, "fakeram_256x128": 4, "fakeram7_256x34": 2, "fakeram7_64x256": 1}
# Columns from west to east: master, orientation, count
COLUMNS = [("fakeram7_128x64", "N", 4), ("fakeram_256x64", "FN", 4), ("fakeram_256x64", "N", 4),
           ("fakeram_256x128", "FN", 2), ("fakeram_256x128", "N", 2)]
PIN_SIDES = [("hdr_", "west"), ("sel_", "west"), ("lst_", "west"), ("tmv_", "north"), ("apb_", "south"),
             ("scan_", "south")]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        self.failed += not passed


# READERS
def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_macros(names):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    macros = {}
    for name in names:
        text = open(os.path.join(platform, name + ".lef")).read()
        width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
        pin_x = []
        for body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
            if re.search(r"DIRECTION (INPUT|OUTPUT)", body[1]):
                pin_x.append(float(re.search(r"RECT ([\d.]+)", body[1]).group(1)))
        side = "west" if sum(x < width / 2 for x in pin_x) > len(pin_x) / 2 else "east"
        macros[name] = (width, height, side)
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"-?\d+$", w)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append([float(words[3]), float(words[4]), int(words[7]), float(words[11])])
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if section == "COMPONENTS":
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                design["components"][words[1]] = (words[2], float(words[at + 2]), float(words[at + 3]), words[at + 5])
            else:
                design["components"][words[1]] = (words[2], None, None, None)
        elif section == "PINS":
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            if "SPECIAL" in words:
                continue
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                design["pins"][words[1]] = (layer, float(words[at + 2]), float(words[at + 3]))
            else:
                design["pins"][words[1]] = (None, None, None)
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words:
                box = [float(w) for w in words[words.index("RECT"):] if re.match(r"-?\d+$", w)]
                density = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else None
                design["blockages"].append(("soft" if "SOFT" in words else "partial" if density else "hard", density, box))
        elif section == "NETS":
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            design["nets"][words[1]] = pairs
    return design


# GEOMETRY
def macro_box(component, macros, dbu):
    master, x, y, orient = component
    width, height, _ = macros[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def pin_face(master, orient, macros):
    side = macros[master][2]
    if orient in ("FN", "S"):
        side = {"west": "east", "east": "west"}[side]
    return side


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


# CHECKS
def check_settings(report, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", low in LAYERS[:2] and high == TOP_LAYER,
                 f"signal routing {low} to {high}, wanted M1 or M2 up to {TOP_LAYER}")
    halo = [float(settings.get(name, 0)) for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")]
    report.check("row halos", all(h >= HALO for h in halo), f"rows kept {halo[0]} x {halo[1]} um from macros")


def check_outline(report, design):
    dbu = design["dbu"]
    # The rows' extent is the core, since rows beside the macros run to both edges
    rows = [(x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + ROW_HEIGHT) for x, y, count, step in design["rows"]]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("aspect ratio", abs(height / width - ASPECT) <= 0.02,
                 f"core {width:.2f} x {height:.2f} um, north-south over east-west {height / width:.3f}")
    die = [v / dbu for v in design["die"]]
    report.check("die", near(die[0], 0) and near(die[1], 0) and core[2] < die[2] and core[3] < die[3],
                 f"die {die[2]:.2f} x {die[3]:.2f} um holds the core")
    return core, die


def check_utilisation(report, design, core, cell_areas, macros, label):
    cells = sum(cell_areas.get(master, 0.0) for master, *_ in design["components"].values())
    blocks = sum(macros[master][0] * macros[master][1] for master, *_ in design["components"].values() if master in macros)
    share = 100 * (cells + blocks) / ((core[2] - core[0]) * (core[3] - core[1]))
    if label == "start":
        report.check("utilisation", abs(share - UTILISATION) <= UTILISATION_SLACK,
                     f"{share:.1f}% at the floorplan (cells {cells:.0f} um2, macros {blocks:.0f} um2), wanted {UTILISATION}%")
    else:
        print(f"NOTE  utilisation: {share:.1f}% placed (cells {cells:.0f} um2, macros {blocks:.0f} um2)")


def check_pins(report, design, die):
    dbu = design["dbu"]
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = x / dbu, y / dbu
        side = "west" if near(x, die[0], 0.5) else "east" if near(x, die[2], 0.5) else \
            "south" if near(y, die[1], 0.5) else "north" if near(y, die[3], 0.5) else "inside"
        for prefix, wanted in PIN_SIDES:
            if name.startswith(prefix) and side != wanted:
                wrong.append(f"{name} on {side}")
        if layer not in LAYERS[:LAYERS.index(TOP_LAYER) + 1]:
            wrong.append(f"{name} on {layer}")
    report.check("pin sides", not wrong and len(design["pins"]) > 0,
                 f"{len(design['pins'])} pins" + (", " + ", ".join(wrong[:5]) if wrong else " on their edges"))
    for name in ("clk", "rst_n"):
        layer, x, y = design["pins"].get(name, (None, 0, 0))
        reach = ((die[2] - x / dbu) ** 2 + (y / dbu - die[1]) ** 2) ** 0.5
        report.check(f"{name} pin", reach <= CORNER_REACH, f"{reach:.2f} um from the southeast corner")


def check_macros(report, design, core, macros):
    dbu = design["dbu"]
    placed = {name: c for name, c in design["components"].items() if c[0] in macros}
    counts = {master: sum(c[0] == master for c in placed.values()) for master in MACROS}
    report.check("macro count", counts == MACROS, ", ".join(f"{n} {m}" for m, n in counts.items()))
    boxes = {name: macro_box(c, macros, dbu) for name, c in placed.items() if c[1] is not None}

    # Column order, orientation and stacking
    columns = {}
    for name, (master, x, y, orient) in placed.items():
        if master in ("fakeram7_256x34", "fakeram7_64x256") or x is None:
            continue
        columns.setdefault(round(boxes[name][0], 3), []).append(name)
    found = [(placed[names[0]][0], {placed[n][3] for n in names}, len(names), x) for x, names in sorted(columns.items())]
    wanted = [(master, {orient}, count) for master, orient, count in COLUMNS]
    report.check("macro columns", [f[:3] for f in found] == wanted,
                 "; ".join(f"{m} {'/'.join(sorted(o))} x{n} at {x:.2f}" for m, o, n, x in found))
    stacked = True
    for x, names in columns.items():
        spans = sorted(boxes[n][1:4:2] for n in names)
        stacked &= all(near(a[1], b[0]) for a, b in zip(spans, spans[1:]))
    report.check("column stacking", stacked, "macros of each column abut top to bottom")
    if len(found) == len(COLUMNS):
        edges = [(x, x + macros[m][0]) for m, _, _, x in found]
        back_to_back = near(edges[0][1], edges[1][0]) and near(edges[2][1], edges[3][0])
        report.check("back to back", back_to_back, "MV bank against motion column, motion column against warp column")
        scan, warp = edges[2][0] - edges[1][1], edges[4][0] - edges[3][1]
        report.check("channels", scan >= MIN_ROW_PIECE + 2 * HALO and warp >= MIN_ROW_PIECE + 2 * HALO,
                     f"scan channel {scan:.2f} um, warp channel {warp:.2f} um")
        report.check("east column", near(edges[4][1], core[2]), f"east warp column ends at {edges[4][1]:.2f}, core at {core[2]:.2f}")
        west = edges[0][0] - core[0]
        report.check("west band", west >= MIN_ROW_PIECE + HALO, f"{west:.2f} um of logic west of the MV bank")

    # North band
    column_top = max((b[3] for n, b in boxes.items() if placed[n][0] in ("fakeram_256x64", "fakeram_256x128")), default=0)
    north = [n for n in boxes if placed[n][0] in ("fakeram7_256x34", "fakeram7_64x256")]
    report.check("north band", all(boxes[n][1] >= column_top for n in north) and len(north) == 3,
                 f"temporal macros and warp bank above the columns at {column_top:.2f} um")

    # Pin faces and the room in front of them
    blocked = []
    for name, box in boxes.items():
        master, _, _, orient = placed[name]
        face = pin_face(master, orient, macros)
        room = BANK_FACE if master == "fakeram7_64x256" else MIN_ROW_PIECE
        front = (box[0] - room, box[1], box[0], box[3]) if face == "west" else (box[2], box[1], box[2] + room, box[3])
        inside = core[0] <= front[0] and front[2] <= core[2]
        if not inside or any(overlaps(front, other) for n, other in boxes.items() if n != name):
            blocked.append(f"{name} ({face})")
    report.check("pins face logic", not blocked, "every pin face has free rows in front" if not blocked
                 else "blocked: " + ", ".join(blocked[:4]))
    return boxes


def check_keepouts(report, design, boxes):
    dbu = design["dbu"]
    intruding = 0
    for x, y, count, step in design["rows"]:
        row = (x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + ROW_HEIGHT)
        for box in boxes.values():
            halo = (box[0] - HALO + 0.01, box[1] - HALO + 0.01, box[2] + HALO - 0.01, box[3] + HALO - 0.01)
            intruding += overlaps(row, halo)
    report.check("macro halos", intruding == 0 and design["rows"], f"{intruding} rows inside a {HALO} um halo")
    soft = [b for b in design["blockages"] if b[0] == "soft"]
    partial = [b[2] for b in design["blockages"] if b[0] == "partial" and b[1] == 50]
    if partial:
        # The room may be cut into pieces between fixed taps
        box = [min(b[0] for b in partial), min(b[1] for b in partial), max(b[2] for b in partial), max(b[3] for b in partial)]
        width, height = (box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in partial) / dbu ** 2
        report.check("ECO room", 18 <= width <= 22 and 13 <= height <= 17 and area >= 0.8 * width * height,
                     f"{len(partial)} pieces at 50% over {width:.1f} x {height:.1f} um, {area:.0f} um2")
    else:
        report.check("ECO room", False, "no partial blockage at 50%")


def check_scan(report, design):
    components, nets = design["components"], design["nets"]
    by_pin = {}
    for net, pairs in nets.items():
        for inst, pin in pairs:
            by_pin[(inst, pin)] = net

    def reach(net, pin, depth=0):
        # Loads on this pin behind the net and any buffers that repair put on it
        found = [inst for inst, p in nets.get(net, []) if p == pin and inst != "PIN"]
        for inst, p in nets.get(net, []):
            if p == "A" and inst != "PIN" and components[inst][0].startswith("BUF") and depth < 64:
                found += reach(by_pin.get((inst, "Y")), pin, depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        if ("PIN", port) in nets.get(net, []):
            return True
        return depth < 64 and any(reaches_port(by_pin.get((inst, "Y")), port, depth + 1) for inst, p in nets.get(net, [])
                                 if p == "A" and inst != "PIN" and components[inst][0].startswith("BUF"))

    def clock_of(inst):
        net = by_pin.get((inst, "CLK"))
        for _ in range(20):
            if net is None:
                return None
            ports = [p for i, p in nets[net] if i == "PIN"]
            if ports:
                return ports[0]
            driver = next((i for i, p in nets[net] if i != "PIN" and p in ("GCLK", "Y")), None)
            if driver is None:
                return None
            net = by_pin.get((driver, "CLK" if components[driver][0].startswith("ICG") else "A"))
        return None

    chains = []
    for index in range(8):
        net = by_pin.get(("PIN", f"scan_in[{index}]"))
        flops = []
        while net is not None and len(flops) <= len(components):
            heads = [i for i in reach(net, "SI") if components[i][0].startswith("SDF")]
            if len(heads) != 1:
                break
            flops.append(heads[0])
            net = by_pin.get((heads[0], "QN"))
        ends = net is not None and reaches_port(net, f"scan_out[{index}]")
        chains.append((len(flops), {clock_of(f) for f in flops}, ends))
    stitched = sum(c[0] > 0 for c in chains)
    if stitched == 0:
        print("NOTE  scan chains: not stitched yet")
        return
    scan_flops = sum(m.startswith("SDF") for m, *_ in components.values())
    report.check("scan chains", stitched == 8 and all(c[2] for c in chains),
                 f"{stitched} chains from scan_in to scan_out, " + " ".join(str(c[0]) for c in chains))
    report.check("scan coverage", sum(c[0] for c in chains) == scan_flops,
                 f"{sum(c[0] for c in chains)} of {scan_flops} scan flops on a chain")
    lengths = [c[0] for c in chains[:7]]
    report.check("chain balance", max(lengths) - min(lengths) <= 2, f"chains 0 to 6 hold {min(lengths)} to {max(lengths)} flops")
    report.check("chain clocks", all(c[1] == {"clk"} for c in chains[:7]) and chains[7][1] == {"pclk"},
                 " ".join("/".join(sorted(str(k) for k in c[1])) for c in chains))


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF and the flow's settings against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for the starting utilisation")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    arguments = parser.parse_args()

    report = Report()
    settings = read_make_settings(arguments.config)
    check_settings(report, settings)
    design = read_def(arguments.def_file)
    core, die = check_outline(report, design)
    macros = read_lef_macros(MACROS)
    cell_areas = read_cell_areas()
    if arguments.floorplan_def:
        check_utilisation(report, read_def(arguments.floorplan_def), core, cell_areas, macros, "start")
    check_utilisation(report, design, core, cell_areas, macros, "placed")
    check_pins(report, design, die)
    boxes = check_macros(report, design, core, macros)
    check_keepouts(report, design, boxes)
    check_scan(report, design)
    print(f"{report.failed} checks failed")
    return 1 if report.failed else 0


def read_cell_areas():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    areas = {}
    for flavour in ("L", "R", "SL"):
        text = open(os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            areas[name] = float(width) * float(height)
    return areas


if __name__ == "__main__":
    sys.exit(main())
