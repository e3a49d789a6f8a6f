import re
import sys

# Draws the placed cells of a part of a DEF: cells of the start in grey, the ECO's new cells in red, fillers
# left out, as an ImageMagick drawing (MVG) on standard output.
definition, new_list, x0, y0, x1, y1, width = sys.argv[1:8]
x0, y0, x1, y1, width = float(x0), float(y0), float(x1), float(y1), int(width)
with open(new_list) as names:
    new = {line.strip() for line in names if line.strip()}
scale = width / (x1 - x0)
height = int((y1 - y0) * scale)

sizes = {}
for lef in sys.argv[8:]:
    with open(lef) as source:
        for match in re.finditer(r"^MACRO (\S+)$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", source.read(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

print(f"viewbox 0 0 {width} {height}")
print("fill white rectangle 0,0 {} {}".format(width, height))
units = 1000.0
found = 0
drawn = {"start": [], "new": []}
with open(definition) as source:
    inside = False
    for line in source:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line) if inside else None
        if not match or match.group(2).startswith("FILLER"):
            continue
        name, master = match.group(1), match.group(2)
        if master not in sizes:
            sys.exit(f"no size for {master}")
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        w, h = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        kind = "new" if name in new else "start"
        found += kind == "new"
        box = (max(x, x0), max(y, y0), min(x + w, x1), min(y + h, y1))
        drawn[kind].append(box)
for kind, colour in (("start", "#b0b0b0"), ("new", "#d00000")):
    print(f"fill {colour} stroke none")
    for bx0, by0, bx1, by1 in drawn[kind]:
        print("rectangle {:.1f},{:.1f} {:.1f},{:.1f}".format((bx0 - x0) * scale, (y1 - by1) * scale,
                                                         (bx1 - x0) * scale, (y1 - by0) * scale))
print(f"# {found} new cells in the area", file=sys.stderr)
