#!/usr/bin/env python3
"""Compares two GDS files layer by layer: flat shape counts in each and the area of their flat XOR."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# ASAP7 LAYER NAMES
def layer_names(path):
    names = {}
    if not os.path.exists(path):
        return names
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source", "")
        words = properties.findtext("name", "").replace("/", " ").split()
        if "@" not in source or len(words) < 3 or not words[0].isdigit():
            continue
        layer, datatype = (int(number) for number in source.split("@")[0].split("/"))
        purpose = " ".join(words[3:]).lower()
        names[(layer, datatype)] = words[2] if purpose == "drawing" else f"{words[2]}.{purpose}"
    return names


# WINDOWS THAT HOLD EVERY DIFFERENCE
# The hierarchical compare finds each shape and instance in one file only. Outside the boxes of these, and of
# the top-level instances whose cells changed inside, the two flat layouts are equal by construction, so the
# XOR is taken inside them alone.
def difference_windows(layouts, tops):
    windows = {}
    everywhere = db.Region()
    changed = set()
    state = {}

    def add_shape(shape, _):
        if state["cell"] == tops[0].name:
            windows.setdefault(state["layer"], db.Region()).insert(shape.bbox())
        else:
            changed.add(state["cell"])

    def add_instance(side):
        def add(array, _):
            if state["cell"] == tops[0].name:
                everywhere.insert(array.bbox(layouts[side]))
            else:
                changed.add(state["cell"])
        return add

    diff = db.LayoutDiff()
    diff.on_begin_cell = lambda first, second: state.update(cell=(first or second).name)
    diff.on_begin_layer = lambda info, first, second: state.update(layer=(info.layer, info.datatype))
    for kind in ("polygon", "box", "path", "text"):
        for side in ("a", "b"):
            setattr(diff, f"on_{kind}_in_{side}_only", add_shape)
    diff.on_instance_in_a_only = add_instance(0)
    diff.on_instance_in_b_only = add_instance(1)
    diff.compare(tops[0], tops[1], db.LayoutDiff.Verbose)

    for layout, top in zip(layouts, tops):
        affected = set()
        for name in changed:
            if layout.has_cell(name):
                cell = layout.cell(name)
                affected.add(cell.cell_index())
                affected.update(cell.caller_cells())
        for index in affected:
            for parent in layout.cell(index).each_parent_inst():
                if parent.parent_cell_index() == top.cell_index():
                    everywhere.insert(parent.child_inst().bbox())
    return windows, everywhere


def flat(layout, top, key, window=None):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Texts()
    shapes = top.begin_shapes_rec(index)
    if window is not None:
        shapes.region = window
    return db.Region(shapes), db.Texts(shapes)


def matches(key, name, wanted):
    for item in wanted:
        if item == f"{key[0]}/{key[1]}" or item == str(key[0]) or (name and item.lower() == name.lower()):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("top", help="top cell name in both files")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--expect-only", metavar="LAYERS",
                        help="comma list of names (M1, V0, M1.pin) or numbers (19, 19/251) that may differ")
    arguments = parser.parse_args()

    layouts = []
    tops = []
    for path in (arguments.first, arguments.second):
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:
            print(f"cannot read {path}: {error}", file=sys.stderr)
            return 2
        if not layout.has_cell(arguments.top):
            print(f"no cell {arguments.top} in {path}", file=sys.stderr)
            return 2
        layouts.append(layout)
        tops.append(layout.cell(arguments.top))
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        print(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu} um", file=sys.stderr)
        return 2

    names = layer_names(arguments.lyp)
    keys = [sorted((info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes()))
            for layout in layouts]
    windows, everywhere = difference_windows(layouts, tops)

    # REPORT
    print(f"A: {arguments.first}")
    print(f"B: {arguments.second}")
    print(f"{'layer':>7}  {'name':<12} {'shapes A':>10} {'shapes B':>10} {'XOR um2':>12}  differs")
    differ = []
    for key in sorted(set(keys[0]) | set(keys[1])):
        name = names.get(key, "")
        counts = []
        for layout, top in zip(layouts, tops):
            region, texts = flat(layout, top, key)
            counts.append(region.count() + texts.count())
        if key in keys[0] and key in keys[1]:
            window = windows.get(key, db.Region()) + everywhere
            window.merge()
        else:
            window = db.Region(tops[0].bbox()) + db.Region(tops[1].bbox())
        xor = 0.0
        texts_differ = False
        if not window.is_empty():
            (first, first_texts), (second, second_texts) = (flat(layout, top, key, window)
                                                            for layout, top in zip(layouts, tops))
            xor = ((first & window) ^ (second & window)).area() * layouts[0].dbu ** 2
            texts_differ = ({(text.string, text.x, text.y) for text in first_texts.each()} !=
                            {(text.string, text.x, text.y) for text in second_texts.each()})
        verdict = "no"
        if xor > 0 or texts_differ:
            differ.append((key, name))
            verdict = "yes" if xor > 0 else "texts"
        print(f"{key[0]:>4}/{key[1]:<3}  {name:<12} {counts[0]:>10} {counts[1]:>10} {xor:>12.4f}  {verdict}")
    listed = ", ".join(name or f"{key[0]}/{key[1]}" for key, name in differ)
    print(f"Layers that differ ({len(differ)}): {listed or 'none'}")

    if arguments.expect_only is None:
        return 0
    wanted = [item.strip() for item in arguments.expect_only.split(",") if item.strip()]
    outside = [name or f"{key[0]}/{key[1]}" for key, name in differ if not matches(key, name, wanted)]
    if outside:
        print(f"FAIL  layers outside the expected list differ: {', '.join(outside)}")
        return 1
    print("PASS  only expected layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
