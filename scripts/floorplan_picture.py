#!/usr/bin/env python3

import argparse
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

# MACRO GROUPS
GROUPS = {
    "fakeram7_128x64": ("MV bank", 0xf6b26b),
    "fakeram_256x64": ("above-row motion", 0x93c47d),
    "fakeram_256x128": ("above-row warp", 0x6fa8dc),
    "fakeram7_256x34": ("temporal field", 0xb4a7d6),
    "fakeram7_64x256": ("warp model bank", 0xe06666),
}
COLUMN_GROUPS = ("above-row motion", "above-row warp")
CHANNELS = {"above-row motion": "scan channel", "above-row warp": "warp channel"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# PICTURE
DENSITY_BIN = 2.16            # um, eight rows
DENSITY_SHADES = [(0.15, 0xe4e4e4), (0.35, 0xc8c8c8), (0.55, 0xa8a8a8), (0.75, 0x878787), (0.95, 0x666666)]
PIN_COLOUR = 0x274e8c
CLOCK_COLOUR = 0xd0021b
INK = 0x202020
TEXT_HEIGHT = 3.6             # um, about 11 pixels at the README's size
UM_PER_PIXEL = 0.41
MARGIN = 16.0
LEGEND_WIDTH = 100.0

ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M135, "FE": db.DTrans.M45}


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = []
            if kind and kind.group(1) == "BLOCK":
                for pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                    if re.search(r"USE\s+(POWER|GROUND)", pin[1]):
                        continue
                    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin[1]):
                        pins.append(db.DBox(*map(float, rect)))
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "", pins)
    return masters


def read_def(path):
    design = {"components": [], "pins": [], "blockages": []}
    section = None
    buffer = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            buffer.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(buffer).split()
            buffer = []
            if section == "BLOCKAGES":
                if statement[1] == "PLACEMENT" and "RECT" in statement:
                    rect = statement.index("RECT")
                    design["blockages"].append([float(statement[rect + i]) for i in (2, 3, 6, 7)])
                continue
            place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")), None)
            if place is None:
                continue
            location = (float(statement[place + 2]), float(statement[place + 3]), statement[place + 5])
            if section == "COMPONENTS":
                design["components"].append((statement[1], statement[2]) + location)
            else:
                use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                design["pins"].append((statement[1], use) + location)
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"{path}: no {key} in the DEF")
    return design


def placed_box(width, height, x, y, orientation):
    trans = db.DTrans(ORIENTATIONS[orientation], 0, 0)
    box = trans * db.DBox(0, 0, width, height)
    return db.DTrans(x - box.left, y - box.bottom) * trans, db.DBox(x, y, x + box.width(), y + box.height())


def read_clocks(path):
    clocks = []
    for line in open(path):
        if line.startswith("create_clock"):
            port = re.search(r"get_ports\s+\{?\s*(\S+?)\s*\}?\]", line)
            if port:
                clocks.append(port.group(1))
    if not clocks:
        sys.exit(f"{path}: no create_clock on a port")
    return clocks


def density_map(components, masters, dbu, die):
    site = 0.054                # um, the kit's site and row
    row = 0.27
    columns = int(round(die.width() / DENSITY_BIN)) + 1
    bins_y = int(round(die.height() / DENSITY_BIN)) + 1
    per_bin_x = int(round(DENSITY_BIN / site))
    per_bin_y = int(round(DENSITY_BIN / row))
    fine = numpy.zeros((bins_y * per_bin_y, columns * per_bin_x + 1), dtype=numpy.int32)
    for _, master, x, y, orientation in components:
        width, height, kind, _ = masters[master]
        if kind != "CORE" or PHYSICAL_CELLS.match(master):
            continue
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(round(x / dbu / site))
        right = left + int(round(width / site))
        bottom = int(round(y / dbu / row))
        for line in range(bottom, bottom + max(1, int(round(height / row)))):
            fine[line, left] += 1
            fine[line, right] -= 1
    covered = numpy.cumsum(fine, axis=1)[:, :-1].clip(0, 1)
    shares = covered.reshape(bins_y, per_bin_y, columns, per_bin_x).mean(axis=(1, 3))
    return shares


def text_region(string, x, y, height, vertical=False):
    generator = db.TextGenerator.default_generator()
    scale = height / generator.dheight()
    region = generator.text(string, 0.001, scale, False, 0.0, 0.0, 0.25 * scale)
    region.move(-region.bbox().center())
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    region.move(db.Vector(int(round(x * 1000)), int(round(y * 1000))))
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    clocks = read_clocks(args.sdc)
    dbu = design["dbu"]
    die = db.DBox(*[value / dbu for value in design["die"]])
    missing = sorted({master for _, master, *_ in design["components"] if master not in masters})
    if missing:
        sys.exit(f"no LEF for {', '.join(missing[:5])}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def add_box(name, box):
        top.shapes(layer(name)).insert(box)

    def add_region(name, region):
        top.shapes(layer(name)).insert(region)

    def add_text(name, string, x, y, halign, valign):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = halign
        text.valign = valign
        top.shapes(layer(name)).insert(text)

    # DIE AND CELL DENSITY
    add_box("die", die)
    shares = density_map(design["components"], masters, dbu, die)
    for level, (floor, colour) in enumerate(DENSITY_SHADES):
        ceiling = DENSITY_SHADES[level + 1][0] if level + 1 < len(DENSITY_SHADES) else 2.0
        region = db.Region()
        for row, column in zip(*numpy.nonzero((shares >= floor) & (shares < ceiling))):
            region.insert(db.DBox(column * DENSITY_BIN, row * DENSITY_BIN, (column + 1) * DENSITY_BIN,
                                  (row + 1) * DENSITY_BIN).to_itype(0.001))
        region.merge()
        add_region(f"density {level}", region & db.Region(die.to_itype(0.001)))

    for blockage in design["blockages"]:
        add_box("blockage", db.DBox(*[value / dbu for value in blockage]))

    # SPARE GROUPS
    # Each group of spare cells shows as its box, at least 3 um a side so that a regional group stays visible
    spare_boxes = {}
    for name, master, x, y, orientation in design["components"]:
        match = re.match(r"spare_(.+?)_(tie)?\d+$", name)
        if not match:
            continue
        width, height, _, _ = masters[master]
        spare_boxes.setdefault(match.group(1), db.DBox())
        spare_boxes[match.group(1)] += placed_box(width, height, x / dbu, y / dbu, orientation)[1]
    for group, box in spare_boxes.items():
        centre = box.center()
        half_x = max(box.width(), 3.0) / 2
        half_y = max(box.height(), 3.0) / 2
        add_box("spare bank" if group.startswith("bank") else "spare",
                db.DBox(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y))

    # MACROS
    macros = []
    for name, master, x, y, orientation in design["components"]:
        width, height, kind, pins = masters[master]
        if kind != "BLOCK":
            continue
        if master not in GROUPS:
            sys.exit(f"macro {name} of {master} belongs to no group")
        trans, box = placed_box(width, height, x / dbu, y / dbu, orientation)
        group = GROUPS[master][0]
        macros.append((group, master, box))
        add_box(f"macro {group}", box)
        if pins:
            face = db.DBox()
            for pin in pins:
                face += pin
            inward = 0.9
            if face.left < width / 2:
                face = db.DBox(0, face.bottom, inward, face.top)
            else:
                face = db.DBox(width - inward, face.bottom, width, face.top)
            add_box("pin face", trans * face)

    # MACRO LABELS
    advance = TEXT_HEIGHT * 0.75
    step = TEXT_HEIGHT * 1.35
    for group, master, box in macros:
        spaces = [index for index, letter in enumerate(group) if letter == " "]
        middle = min(spaces, key=lambda index: abs(index - len(group) / 2), default=None)
        layouts = [[group]] + ([[group[:middle], group[middle + 1:]]] if spaces else [])
        fits = [(vertical, words) for vertical in (False, True) for words in layouts
                if max(len(word) for word in words) * advance <= 0.9 * (box.height() if vertical else box.width()) + 1e-6
                and len(words) * step < (box.width() if vertical else box.height())]
        if not fits:
            sys.exit(f"no room for the label of {master} at {box}")
        vertical, words = fits[0]
        for index, word in enumerate(words):
            offset = (index - (len(words) - 1) / 2) * step
            if vertical:
                add_region("label", text_region(word, box.center().x + offset, box.center().y, TEXT_HEIGHT,
                                                vertical=True))
            else:
                add_region("label", text_region(word, box.center().x, box.center().y - offset, TEXT_HEIGHT))

    # BANDS AND CHANNELS
    columns = sorted({(box.left, box.right, group) for group, _, box in macros if group in COLUMN_GROUPS})
    column_bottom = min(box.bottom for group, _, box in macros if group in COLUMN_GROUPS)
    column_top = max(box.top for group, _, box in macros if group in COLUMN_GROUPS)

    def plate_label(string, x, y, vertical=False):
        region = text_region(string, x, y, TEXT_HEIGHT, vertical=vertical)
        add_region("plate", db.Region(region.bbox().enlarged(1000, 1000)))
        add_region("band label", region)

    for (left, right, group), (next_left, _, next_group) in zip(columns, columns[1:]):
        if next_left - right > 1.0 and group == next_group:
            plate_label(CHANNELS[group], (right + next_left) / 2, (column_bottom + column_top) / 2, vertical=True)
    west_macros = [box for *_, box in macros if box.right <= columns[0][0] + 0.01 and box.bottom < column_top]
    west_free = min([box.left for box in west_macros] + [columns[0][0]])
    plate_label("west band", (die.left + west_free) / 2, (column_bottom + column_top) / 2, vertical=True)
    plate_label("south band", die.center().x, (die.bottom + column_bottom) / 2)
    north = sorted((box.left, box.right) for *_, box in macros if box.bottom >= column_top)
    gaps = []
    edge = die.left
    for left, right in north:
        gaps.append((left - edge, edge, left))
        edge = max(edge, right)
    gaps.append((die.right - edge, edge, die.right))
    _, gap_left, gap_right = max(gaps)
    plate_label("north band", (gap_left + gap_right) / 2, (column_top + die.top) / 2)

    # PINS
    depth = 2.4
    sides = {"west": 0, "north": 0, "south": 0, "east": 0}
    spans = {side: [] for side in sides}
    for name, use, x, y, orientation in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        x, y = x / dbu, y / dbu
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        side = min(distances, key=distances.get)
        sides[side] += 1
        spans[side].append(y if side in ("west", "east") else x)
        clock = name in clocks
        half = 1.2 if clock else 0.12
        reach = depth * (1.8 if clock else 1.0)
        marker = {"west": db.DBox(die.left - reach, y - half, die.left, y + half),
                  "east": db.DBox(die.right, y - half, die.right + reach, y + half),
                  "south": db.DBox(x - half, die.bottom - reach, x + half, die.bottom),
                  "north": db.DBox(x - half, die.top, x + half, die.top + reach)}[side]
        add_box("clock pin" if clock else "pin", marker)
        if clock:
            spot = {"west": (marker.left - 1.0, y, 2, 1), "east": (marker.right + 1.0, y, 0, 1),
                    "south": (min(max(x, die.left + 4.0), die.right - 4.0), marker.bottom - 0.8, 1, 0),
                    "north": (min(max(x, die.left + 4.0), die.right - 4.0), marker.top + 0.8, 1, 2)}[side]
            add_text("clock label", name, *spot)
    for side, count in sides.items():
        if count:
            middle = (min(spans[side]) + max(spans[side])) / 2
            spot = {"west": (die.left - depth - 1.0, middle, 2, 1), "east": (die.right + depth + 1.0, middle, 0, 1),
                    "south": (middle, die.bottom - depth - 0.8, 1, 0), "north": (middle, die.top + depth + 0.8, 1, 2)}
            add_text("pin label", str(count), *spot[side])

    # LEGEND
    line = 16 * UM_PER_PIXEL
    swatch = 2 * TEXT_HEIGHT
    x = die.right + MARGIN
    y = die.top - swatch / 2
    counts = {}
    for group, master, _ in macros:
        counts[(group, master)] = counts.get((group, master), 0) + 1

    def entry(name, box, first, second=None):
        add_box(name, box.moved(x, y))
        if second:
            add_text("label", first, x + swatch + 2.0, y + line / 2, 0, 1)
            add_text("legend note", second, x + swatch + 2.0, y - line / 2, 0, 1)
        else:
            add_text("label", first, x + swatch + 2.0, y, 0, 1)

    block = db.DBox(0, -swatch / 2, swatch, swatch / 2)
    for master, (group, _) in GROUPS.items():
        if (group, master) in counts:
            entry(f"macro {group}", block, group, f"{counts[(group, master)]} x {master}")
            y -= 2 * line + 2.0
    entry("pin face", db.DBox(0, -0.45, swatch, 0.45), "macro pin face")
    y -= line + 3.0
    entry("blockage", block, "placement blockage")
    y -= swatch + 6.0
    if spare_boxes:
        entry("spare bank", block, "spare cells", "bank pool")
        y -= 2 * line + 2.0
        entry("spare", block, "spare cells", f"{sum(not group.startswith('bank') for group in spare_boxes)} regional groups")
        y -= 2 * line + 4.0

    add_text("label", "standard-cell density", x, y, 0, 1)
    y -= line / 2 + 2.0 + swatch / 2
    for level, (floor, _) in enumerate(DENSITY_SHADES):
        add_box(f"density {level}", db.DBox(x + level * swatch, y - swatch / 2, x + (level + 1) * swatch,
                                            y + swatch / 2))
        if level % 2 == 0:
            add_text("legend note", f"{int(floor * 100)}%", x + (level + 0.5) * swatch, y - swatch / 2 - 0.5, 1, 0)
    y -= swatch / 2 + line + 8.0

    entry("pin", db.DBox(0, -0.6, swatch, 0.6), "signal pins", "count by side")
    y -= line + 8.0
    entry("clock pin", db.DBox(0, -0.9, swatch, 0.9), "clock pins")
    y -= line + 6.0

    bar = 20.0
    add_box("label", db.DBox(x, y - 0.4, x + bar, y + 0.4))
    add_box("label", db.DBox(x, y - 1.5, x + 0.5, y + 1.5))
    add_box("label", db.DBox(x + bar - 0.5, y - 1.5, x + bar, y + 1.5))
    add_text("label", f"{bar:.0f} um", x + bar + 2.0, y, 0, 1)
    y -= line + 2.0
    add_text("legend note", f"die {die.width():.1f} x {die.height():.1f} um", x, y, 0, 1)

    # RENDER
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.clear_layers()
    styles = {"die": (0xffffff, 0x404040, 1), "blockage": (0xb45f06, 0xb45f06, 1), "pin face": (INK, INK, 0),
              "plate": (0xffffff, 0xffffff, 0), "label": (INK, INK, 0), "band label": (0x5b3a00, 0x5b3a00, 0),
              "legend note": (0x555555, 0x555555, 0), "pin": (PIN_COLOUR, PIN_COLOUR, 0),
              "clock pin": (CLOCK_COLOUR, CLOCK_COLOUR, 0), "clock label": (CLOCK_COLOUR, CLOCK_COLOUR, 0),
              "pin label": (PIN_COLOUR, PIN_COLOUR, 0), "spare bank": (0xc2185b, 0xc2185b, 1),
              "spare": (0xffffff, 0xc2185b, 2)}
    for level, (_, colour) in enumerate(DENSITY_SHADES):
        styles[f"density {level}"] = (colour, colour, 0)
    for group, colour in GROUPS.values():
        styles[f"macro {group}"] = (colour, 0x303030, 1)
    order = ["die"] + [f"density {level}" for level in range(len(DENSITY_SHADES))] + ["blockage", "spare bank", "spare"] + \
        [f"macro {group}" for group, _ in GROUPS.values()] + \
        ["pin face", "plate", "band label", "label", "legend note", "pin", "clock pin", "clock label", "pin label"]
    for name in order:
        if name not in layers:
            continue
        fill, frame, width = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 5 if name == "blockage" else 0
        properties.width = width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    target = db.DBox(die.left - MARGIN, die.bottom - MARGIN, die.right + MARGIN + LEGEND_WIDTH, die.top + MARGIN)
    width = int(round(target.width() / UM_PER_PIXEL))
    height = int(round(target.height() / UM_PER_PIXEL))
    view.save_image_with_options(args.out, width, height, 0, 3, 0, target, False)
    print(f"{args.out}: {width} x {height} pixels, {len(macros)} macros, "
          + ", ".join(f"{count} pins {side}" for side, count in sides.items()) + f", clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
