#!/usr/bin/env python3
"""Each signal pin of a LEF must lie on the same edge, on the same layer and in the same order along its edge as
in the reference LEF, whatever the two outlines are.

usage: pin_order.py LEF REFERENCE
"""
import re
import sys


def read_pins(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        print(f"FAIL pin_order: {error}")
        sys.exit(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if size is None:
        print(f"FAIL pin_order: no SIZE in {path}")
        sys.exit(1)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        if not re.search(r"^\s*USE SIGNAL ;", body, re.M):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-0-9. ]+?)\s*;", body)
        if len(shapes) != 1:
            print(f"FAIL pin_order: pin {name} has {len(shapes)} shapes in {path}")
            sys.exit(1)
        layer, rect = shapes[0]
        x0, y0, x1, y1 = (float(value) for value in rect.split())
        if x0 <= 0.0:
            edge, position = "west", (y0 + y1) / 2
        elif x1 >= width:
            edge, position = "east", (y0 + y1) / 2
        elif y0 <= 0.0:
            edge, position = "south", (x0 + x1) / 2
        elif y1 >= height:
            edge, position = "north", (x0 + x1) / 2
        else:
            print(f"FAIL pin_order: pin {name} of {path} touches no edge")
            sys.exit(1)
        pins[name] = (edge, layer, position)
    if not pins:
        print(f"FAIL pin_order: no signal pins in {path}")
        sys.exit(1)
    return width, height, pins


def order(pins, edge):
    return [name for name, (side, _, position) in sorted(pins.items(), key=lambda item: item[1][2])
            if side == edge]


if len(sys.argv) != 3:
    sys.exit(__doc__)
width, height, built = read_pins(sys.argv[1])
reference_width, reference_height, reference = read_pins(sys.argv[2])
faults = 0


def fault(message):
    global faults
    faults += 1
    if faults <= 10:
        print(f"FAULT {message}")


for name in sorted(set(built) ^ set(reference)):
    fault(f"pin {name} is only in {sys.argv[1] if name in built else sys.argv[2]}")
for name in sorted(set(built) & set(reference)):
    edge, layer, _ = built[name]
    reference_edge, reference_layer, _ = reference[name]
    if edge != reference_edge:
        fault(f"pin {name} on the {edge} edge, on the {reference_edge} edge in the reference")
    if layer != reference_layer:
        fault(f"pin {name} on {layer}, on {reference_layer} in the reference")
for edge in ("west", "east", "south", "north"):
    common = set(built) & set(reference)
    here = [name for name in order(built, edge) if name in common]
    there = [name for name in order(reference, edge) if name in common]
    if here != there:
        first = next(index for index, pair in enumerate(zip(here, there)) if pair[0] != pair[1]) \
            if any(a != b for a, b in zip(here, there)) else min(len(here), len(there))
        fault(f"the {edge} edge's order differs from pin {first + 1}: "
              f"{here[first] if first < len(here) else '<end>'} where the reference has "
              f"{there[first] if first < len(there) else '<end>'}")
    print(f"pin_order: {edge} edge {len(order(built, edge))} pins")
print(f"pin_order: {len(built)} signal pins in a {width:g} x {height:g} um outline, {len(reference)} in "
      f"{reference_width:g} x {reference_height:g} um")
if faults:
    print(f"FAIL pin_order: {faults} faults against {sys.argv[2]}")
    sys.exit(1)
print("PASS pin_order")
