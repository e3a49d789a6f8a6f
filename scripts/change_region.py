import argparse
import re
import sys

# Draws the part of a routed DEF round a change as an ImageMagick drawing (MVG) on standard output: the base's
# cells in grey, the changed cells in red and the wires of the nets routed again in blue. Fillers are left out.
UNITS = 1000.0
MARGIN_UM = 8.0
ORIENTED = ("E", "W", "FE", "FW")


def read_names(path):
    with open(path) as source:
        return {line.split()[0].replace("\\", "") for line in source if line.strip() and not line.startswith("#")}


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as source:
            for match in re.finditer(r"^MACRO (\S+)$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", source.read(), re.S | re.M):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_def(path, sizes, nets):
    cells = []
    segments = []
    section = None
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = "cells"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "cells":
                match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match or match.group(2).startswith("FILLER"):
                    continue
                name, master = match.group(1), match.group(2)
                if master not in sizes:
                    sys.exit(f"change_region: no size for {master}")
                x, y = int(match.group(3)) / UNITS, int(match.group(4)) / UNITS
                width, height = sizes[master]
                if match.group(5) in ORIENTED:
                    width, height = height, width
                cells.append((name.replace("\\", ""), x, y, x + width, y + height))
            elif section == "nets":
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    current = start.group(1).replace("\\", "")
                if current not in nets:
                    continue
                line = re.sub(r"RECT \( [^)]*\)", "", line)
                for statement in re.split(r"\bNEW\b|ROUTED", line):
                    points = []
                    last = None
                    for new_x, new_y in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)", statement):
                        x = last[0] if new_x == "*" else int(new_x) / UNITS
                        y = last[1] if new_y == "*" else int(new_y) / UNITS
                        points.append((x, y))
                        last = (x, y)
                    segments += list(zip(points, points[1:])) if len(points) > 1 else [(point, point) for point in points]
    return cells, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("--cells", required=True, help="changed cells, one name a line")
    parser.add_argument("--nets", required=True, help="nets routed again, one name a line")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    changed = read_names(arguments.cells)
    nets = read_names(arguments.nets)
    cells, segments = read_def(arguments.definition, cell_sizes(arguments.lefs), nets)
    marked = [cell for cell in cells if cell[0] in changed]
    if len(marked) != len(changed):
        sys.exit(f"change_region: {len(changed) - len(marked)} of the changed cells are not in {arguments.definition}")
    if not segments:
        sys.exit("change_region: no wire of the nets routed again")

    # The area is the changed cells' with a margin. Long nets that leave it are cut at its edge.
    xs = [x for cell in marked for x in (cell[1], cell[3])]
    ys = [y for cell in marked for y in (cell[2], cell[4])]
    x0, y0 = min(xs) - MARGIN_UM, min(ys) - MARGIN_UM
    x1, y1 = max(xs) + MARGIN_UM, max(ys) + MARGIN_UM
    scale = arguments.width / (x1 - x0)
    height = int((y1 - y0) * scale)

    def box(bx0, by0, bx1, by1):
        return "{:.1f},{:.1f} {:.1f},{:.1f}".format((bx0 - x0) * scale, (y1 - by1) * scale,
                                                    (bx1 - x0) * scale, (y1 - by0) * scale)

    print(f"viewbox 0 0 {arguments.width} {height}")
    print(f"fill white rectangle 0,0 {arguments.width} {height}")
    print("fill #c0c0c0 stroke #a0a0a0 stroke-width 0.5")
    for name, bx0, by0, bx1, by1 in cells:
        if name not in changed and bx1 > x0 and bx0 < x1 and by1 > y0 and by0 < y1:
            print("rectangle " + box(max(bx0, x0), max(by0, y0), min(bx1, x1), min(by1, y1)))
    print("fill #d00000 stroke none")
    for _, bx0, by0, bx1, by1 in marked:
        print("rectangle " + box(bx0, by0, bx1, by1))
    print("fill none stroke #0030c0 stroke-width 1.5")
    for (ax, ay), (bx, by) in segments:
        print("line {:.1f},{:.1f} {:.1f},{:.1f}".format((ax - x0) * scale, (y1 - ay) * scale,
                                                        (bx - x0) * scale, (y1 - by) * scale))
    print(f"# {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {len(marked)} changed cells, {len(segments)} wire segments",
          file=sys.stderr)


if __name__ == "__main__":
    main()
