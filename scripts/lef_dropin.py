#!/usr/bin/env python3
"""Compare a speed grade's abstract with another grade's: the macro's size and every pin's name, direction, use,
layers and shapes must be the same, so that one grade drops into the other's place.

With --move-pin NAME --out FILE, write a copy of the grade's abstract with that pin's shapes moved by 0.144 um along
its edge instead, as the bad input that the compare must fail on.
"""
import argparse
import re
import sys


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  drop-in: {error}")
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL  drop-in: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"FAIL  drop-in: no SIZE in {path}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(word), 4) for word in words[1:5])))
        if not shapes:
            sys.exit(f"FAIL  drop-in: pin {name} of {path} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def move_pin(path, name, out):
    text = open(path).read()
    found = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\s*$", text, re.S | re.M)
    if not found:
        sys.exit(f"no pin {name} in {path}")
    block = found.group(0)

    def shifted(rect):
        x1, y1, x2, y2 = (float(word) for word in rect.group(1).split())
        if x1 == 0 or x2 == 0 or y1 > 0.2 and y2 < 0.2:
            return f"RECT  {x1:g} {y1 + 0.144:g} {x2:g} {y2 + 0.144:g} ;"
        return f"RECT  {x1 + 0.144:g} {y1:g} {x2 + 0.144:g} {y2:g} ;"

    moved = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", shifted, block)
    open(out, "w").write(text.replace(block, moved))


parser = argparse.ArgumentParser()
parser.add_argument("--reference", help="the grade whose place is taken")
parser.add_argument("--grade", required=True, help="the grade that drops in")
parser.add_argument("--move-pin")
parser.add_argument("--out")
args = parser.parse_args()

if args.move_pin:
    move_pin(args.grade, args.move_pin, args.out)
    sys.exit(0)

ref_name, ref_size, ref_pins = read_lef(args.reference)
name, size, pins = read_lef(args.grade)
failures = []
if name != ref_name:
    failures.append(f"macro {name} against {ref_name}")
if size != ref_size:
    failures.append(f"size {size[0]} x {size[1]} against {ref_size[0]} x {ref_size[1]}")
for pin in sorted(set(ref_pins) | set(pins)):
    if pin not in pins:
        failures.append(f"pin {pin} missing")
    elif pin not in ref_pins:
        failures.append(f"pin {pin} added")
    elif pins[pin] != ref_pins[pin]:
        direction, use, shapes = pins[pin]
        ref_direction, ref_use, ref_shapes = ref_pins[pin]
        what = []
        if direction != ref_direction or use != ref_use:
            what.append(f"direction or use {direction}/{use} against {ref_direction}/{ref_use}")
        if [layer for layer, _ in shapes] != [layer for layer, _ in ref_shapes]:
            what.append(f"layers {sorted({layer for layer, _ in shapes})} against {sorted({layer for layer, _ in ref_shapes})}")
        if shapes != ref_shapes:
            what.append(f"shapes {shapes[:2]} against {ref_shapes[:2]}")
        failures.append(f"pin {pin}: " + "; ".join(what))

layers = sorted({layer for _, _, shapes in ref_pins.values() for layer, _ in shapes})
if failures:
    print(f"FAIL  drop-in: {len(failures)} differences between {args.grade} and {args.reference}")
    for failure in failures[:20]:
        print(f"      {failure}")
    sys.exit(1)
print(f"PASS  drop-in: {args.grade} has the size {size[0]} x {size[1]} um and the {len(pins)} pins of {args.reference}, "
      f"each with its direction, layer and shapes (layers {', '.join(layers)})")
