import re
import sys

# The DRC windows whose shapes the ECO can have changed: every window within 1 um of a cell or a wire that
# differs between the start DEF and the ECO's DEF. The window grid is the die cut in 21 x 16, as the sign-off's
# drc check cuts it. Usage: eco_windows.py START.def ECO.def LEF...
COLUMNS, ROWS = 21, 16
GROW = 1000


def read_def(path):
    cells, nets, die = {}, {}, None
    section, name, lines = None, None, []
    with open(path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                section = "cells"
            elif line.startswith(("NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                if name:
                    nets[(section, name)] = "".join(lines)
                section, name, lines = None, None, []
            elif section == "cells":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    if name:
                        nets[(section, name)] = "".join(lines)
                    name, lines = match.group(1), [line]
                else:
                    lines.append(line)
    if die is None:
        sys.exit(f"no DIEAREA in {path}")
    return cells, nets, die


sizes = {}
for lef in sys.argv[3:]:
    with open(lef) as source:
        for match in re.finditer(r"^MACRO (\S+)$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", source.read(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)) * 1000, float(match.group(3)) * 1000)
start_cells, start_nets, die = read_def(sys.argv[1])
eco_cells, eco_nets, _ = read_def(sys.argv[2])

boxes = []
changed_cells = [name for name in set(start_cells) | set(eco_cells) if start_cells.get(name) != eco_cells.get(name)]
for name in changed_cells:
    for cell in (start_cells.get(name), eco_cells.get(name)):
        if cell:
            if cell[0] not in sizes:
                sys.exit(f"no size for {cell[0]}")
            width, height = sizes[cell[0]]
            if cell[3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((cell[1], cell[2], cell[1] + width, cell[2] + height))

changed_nets = [key for key in set(start_nets) | set(eco_nets) if start_nets.get(key) != eco_nets.get(key)]
for key in changed_nets:
    for text in (start_nets.get(key, ""), eco_nets.get(key, "")):
        text = re.sub(r"RECT \( [^)]*\)", "", text)
        for statement in re.split(r"\bNEW\b|ROUTED|FIXED|COVER|SHIELD", text):
            x = y = None
            for new_x, new_y in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)", statement):
                last_x, last_y = x, y
                x = x if new_x == "*" else int(new_x)
                y = y if new_y == "*" else int(new_y)
                if x is None or y is None:
                    continue
                if last_x is None:
                    boxes.append((x, y, x, y))
                else:
                    boxes.append((min(last_x, x), min(last_y, y), max(last_x, x), max(last_y, y)))

width, height = die[0] / COLUMNS, die[1] / ROWS
windows = set()
for x0, y0, x1, y1 in boxes:
    for column in range(max(0, int((x0 - GROW) // width)), min(COLUMNS - 1, int((x1 + GROW) // width)) + 1):
        for row in range(max(0, int((y0 - GROW) // height)), min(ROWS - 1, int((y1 + GROW) // height)) + 1):
            windows.add((column, row))
print(f"eco_windows: {len(changed_cells)} cells and {len(changed_nets)} nets differ")
print(f"eco_windows: {len(windows)} of {COLUMNS * ROWS} windows changed:",
      " ".join(f"c{column}r{row}" for column, row in sorted(windows, key=lambda item: (item[1], item[0]))))
