#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAULT {message}")
    sys.exit(1)


# The pin's shapes are mirrored onto the opposite edge of the outline, on the same layers.
def move_pin(text, pin):
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if size is None:
        fail("no SIZE in the LEF")
    width, height = float(size.group(1)), float(size.group(2))
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if block is None:
        fail(f"no pin {pin} in the LEF")
    edges = set()

    def mirror(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        if x0 <= 0.0 or x1 >= width:
            edges.add("west" if x0 <= 0.0 else "east")
            x0, x1 = width - x1, width - x0
        else:
            edges.add("south" if y0 <= 0.0 else "north")
            y0, y1 = height - y1, height - y0
        return f"{match.group(1)}{x0:g} {y0:g} {x1:g} {y1:g} ;"

    moved = re.sub(r"(RECT\s+)([-0-9. ]+?)\s*;", mirror, block.group(0))
    if not edges:
        fail(f"pin {pin} has no RECT")
    print(f"moved {pin} from the {' and '.join(sorted(edges))} edge to the opposite one")
    return text[:block.start()] + moved + text[block.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("target")
    parser.add_argument("pin")
    arguments = parser.parse_args()
    with open(arguments.lef) as source:
        text = source.read()
    with open(arguments.target, "w") as target:
        target.write(move_pin(text, arguments.pin))


main()
