#!/usr/bin/env python3
import argparse
import json
import math
import re
import struct
import sys
from collections import Counter
from pathlib import Path

NOMINAL_WINDOW_UM = 10.0  # the check stretches its grid to fill the die
HALO_UM = 1.0
SMALL_SHAPE_UM = 3.0
BOUNDARY_LAYER = 235  # prBoundary in the ASAP7 layer map


class InputError(Exception):
    pass


# GDS READING

def gds_real(raw):
    sign = -1 if raw[0] & 0x80 else 1
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / 2 ** 56
    return sign * mantissa * 16 ** exponent


def gds_shapes(path):
    """Boxes of every boundary, path and box element, in um, with their layers."""
    data = path.read_bytes()
    size = len(data)
    unpack = struct.unpack_from
    user_unit = None
    element = None
    layer = None
    shapes = []
    position = 0
    while position + 4 <= size:
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4:
            break
        if kind == 0x10:
            if element != 0x0C:
                values = unpack(">%di" % ((length - 4) >> 2), data, position + 4)
                xs = values[0::2]
                ys = values[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif kind == 0x0D:
            layer = (data[position + 4] << 8) | data[position + 5]
        elif kind in (0x08, 0x09, 0x0C, 0x2D):
            element = kind
        elif kind in (0x0A, 0x0B):
            raise InputError("%s: holds cell references, but a window is cut flat" % path)
        elif kind == 0x03:
            user_unit = gds_real(data[position + 12:position + 20]) * 1e6
        elif kind == 0x04:
            break
        position += length
    if user_unit is None:
        raise InputError("%s: no UNITS record, not a GDS file" % path)
    return [(layer, x1 * user_unit, y1 * user_unit, x2 * user_unit, y2 * user_unit)
            for layer, x1, y1, x2, y2 in shapes]


# WINDOW GRID

class Grid:
    def __init__(self, width, height, total):
        self.columns = math.ceil(width / NOMINAL_WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / NOMINAL_WINDOW_UM - 1e-9)
        if self.columns * self.rows != total:
            raise InputError("a die of %.3f x %.3f um gives %d x %d windows, but the report counts %d"
                             % (width, height, self.columns, self.rows, total))
        self.width = width
        self.height = height
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows
        self.total = total

    def label(self, index):
        row, column = divmod(index, self.columns)
        return "c%dr%d" % (column, row)

    def box(self, index):
        row, column = divmod(index, self.columns)
        return (column * self.pitch_x, row * self.pitch_y,
                (column + 1) * self.pitch_x, (row + 1) * self.pitch_y)


def die_box(shapes):
    boundaries = [shape for shape in shapes if shape[0] == BOUNDARY_LAYER]
    if not boundaries:
        return None
    return max(boundaries, key=lambda shape: (shape[3] - shape[1]) * (shape[4] - shape[2]))[1:]


def locate_window(path, grid, shapes):
    # A window's GDS holds every shape that touches the window grown by its halo, so rails and long wires
    # reach far outside it, and a stray cell can come along from further away. The median centre of the
    # small shapes still lands in the window itself.
    centres = [((x1 + x2) / 2, (y1 + y2) / 2) for layer, x1, y1, x2, y2 in shapes
               if layer != BOUNDARY_LAYER and x2 - x1 < SMALL_SHAPE_UM and y2 - y1 < SMALL_SHAPE_UM]
    if not centres:
        raise InputError("%s: no small shapes to place the window by" % path)
    xs = sorted(x for x, _ in centres)
    ys = sorted(y for _, y in centres)
    column = min(grid.columns - 1, max(0, int(xs[len(xs) // 2] // grid.pitch_x)))
    row = min(grid.rows - 1, max(0, int(ys[len(ys) // 2] // grid.pitch_y)))
    index = row * grid.columns + column

    x1, y1, x2, y2 = grid.box(index)
    inside = sum(1 for x, y in centres
                 if x1 - HALO_UM <= x <= x2 + HALO_UM and y1 - HALO_UM <= y <= y2 + HALO_UM)
    if inside < 0.9 * len(centres):
        raise InputError("%s: only %d of %d small shapes lie in window %s, so its place is unclear"
                         % (path, inside, len(centres), grid.label(index)))
    return index


# RUN FOLDERS

def run_folders(argument):
    folder = Path(argument)
    if (folder / "drc").is_dir() and (folder / "report.json").exists():
        return folder / "drc", folder / "report.json"
    if folder.name == "drc" or (folder / "violations.txt").exists():
        return folder, folder.parent / "report.json"
    return folder / "drc", folder / "report.json"


def read_report(path):
    if not path.is_file():
        raise InputError("%s: missing" % path)
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise InputError("%s: not JSON (%s)" % (path, error))
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict):
        raise InputError("%s: no drc check in this report" % path)

    notes = drc.get("notes", [])
    windows = None
    stock_rule_count = 0
    stock_marker_count = 0
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            windows = (int(match.group(1)), int(match.group(2)))
        match = re.search(r"(\d+) markers lie in (\d+) rules that stock blocks break", note)
        if match:
            stock_marker_count = int(match.group(1))
            stock_rule_count = int(match.group(2))
    if windows is None:
        raise InputError("%s: no note gives the windows that the deck ran on" % path)

    judged = {}
    for item in drc.get("items", []):
        name = item.get("name", "")
        if name.startswith("rule/"):
            judged[name[len("rule/"):]] = item.get("status")
    return {
        "verdict": drc.get("status"),
        "windows": windows,
        "stock_rules": stock_rule_count,
        "stock_markers": stock_marker_count,
        "judged": judged,
    }


def read_markers(path):
    if not path.is_file():
        raise InputError("%s: missing" % path)
    markers = []
    text = path.read_text()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            box = tuple(round(float(value), 4) for value in fields[1:])
        except ValueError:
            raise InputError("%s:%d: can't parse %r" % (path, number, line))
        markers.append((fields[0], box))
    if text and not text.endswith("\n"):
        raise InputError("%s:%d: last line has no end, so the file looks cut short" % (path, number))
    return markers


def read_run(argument):
    drc_folder, report_path = run_folders(argument)
    report = read_report(report_path)
    markers = read_markers(drc_folder / "violations.txt")

    # Rules that the check judged are named by their own items; every other rule in the file is stock.
    rules = Counter(rule for rule, _ in markers)
    stock = {rule for rule in rules if rule not in report["judged"]}
    stock_markers = sum(rules[rule] for rule in stock)
    if (len(stock), stock_markers) != (report["stock_rules"], report["stock_markers"]):
        raise InputError("%s: %d markers in %d rules are not judged, but the report counts %d in %d"
                         % (drc_folder, stock_markers, len(stock), report["stock_markers"], report["stock_rules"]))

    windows = sorted(drc_folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.name)))
    if len(windows) != report["windows"][0]:
        raise InputError("%s: %d window GDS files, but the report says the deck ran on %d"
                         % (drc_folder, len(windows), report["windows"][0]))
    return {
        "folder": drc_folder,
        "report": report,
        "markers": markers,
        "stock": stock,
        "windows": windows,
    }


# UNION

def main():
    parser = argparse.ArgumentParser(description="Union of the windows and markers of sign-off drc runs.")
    parser.add_argument("folders", nargs="+", help="a drc/ folder or the --out folder above it")
    parser.add_argument("--windows", action="store_true", help="list each run's windows too")
    parser.add_argument("--changed", help="a file of windows (cCrR, one a line) that every union must read")
    parser.add_argument("--unread", help="with --changed, write the changed windows that no run read to this file "
                        "and leave them to another check instead of failing")
    arguments = parser.parse_args()

    try:
        runs = [read_run(folder) for folder in arguments.folders]

        totals = {run["report"]["windows"][1] for run in runs}
        if len(totals) != 1:
            raise InputError("the runs disagree on the die's window count: %s" % sorted(totals))
        grid = None
        read = set()
        for run in runs:
            run["indices"] = []
            for path in run["windows"]:
                shapes = gds_shapes(path)
                if grid is None:
                    die = die_box(shapes)
                    if die is None:
                        raise InputError("%s: no die boundary on layer %d" % (path, BOUNDARY_LAYER))
                    grid = Grid(die[2] - die[0], die[3] - die[1], totals.pop())
                run["indices"].append(locate_window(path, grid, shapes))
            if len(set(run["indices"])) != len(run["indices"]):
                raise InputError("%s: two window files lie in the same window" % run["folder"])
            read.update(run["indices"])
        changed = []
        if arguments.changed:
            path = Path(arguments.changed)
            if not path.is_file():
                raise InputError("%s: missing" % path)
            labels = {grid.label(index): index for index in range(grid.total)}
            for number, line in enumerate(path.read_text().splitlines(), 1):
                if line.strip() not in labels:
                    raise InputError("%s:%d: %r is no window of the %d x %d grid"
                                     % (path, number, line, grid.columns, grid.rows))
                changed.append(labels[line.strip()])
            if not changed:
                raise InputError("%s: lists no window" % path)
    except InputError as error:
        print("drc_union: FAIL: %s" % error)
        return 1

    # PER RUN
    for run in runs:
        report = run["report"]
        print("%s: drc %s, %d windows, %d markers" % (run["folder"], report["verdict"], len(run["indices"]),
                                                      len(run["markers"])))
        if arguments.windows:
            print("  windows: %s" % " ".join(grid.label(index) for index in sorted(run["indices"])))

    # WINDOWS
    print()
    print("window grid: %d x %d of %.3f x %.3f um" % (grid.columns, grid.rows, grid.pitch_x, grid.pitch_y))
    print("windows read: %d of %d" % (len(read), grid.total))
    never = [grid.label(index) for index in range(grid.total) if index not in read]
    if never:
        print("windows never read (%d): %s" % (len(never), " ".join(never)))
    else:
        print("windows never read: none")

    # MARKERS
    unique = {}
    for run in runs:
        for rule, box in run["markers"]:
            unique.setdefault((rule, box), rule)
    judged = set()
    for run in runs:
        judged |= {rule for rule, _ in run["markers"]} - run["stock"]
    by_rule = Counter(unique.values())
    print()
    print("markers by rule, each once: %d in %d rules" % (sum(by_rule.values()), len(by_rule)))
    print("  %-20s %8s  %s" % ("rule", "markers", "kind"))
    for rule in sorted(by_rule):
        kind = "judged" if rule in judged else "stock"
        print("  %-20s %8d  %s" % (rule, by_rule[rule], kind))

    outside = sorted((rule, box) for rule, box in unique if rule in judged)
    print()
    if outside:
        print("markers outside the stock rules: %d" % len(outside))
        for rule, box in outside:
            print("  %s %.4f %.4f %.4f %.4f" % ((rule,) + box))
    else:
        print("markers outside the stock rules: none")

    # CHANGED WINDOWS
    if arguments.changed:
        print()
        for index in changed:
            readers = [str(run["folder"]) for run in runs if index in run["indices"]]
            print("changed window %s: %s" % (grid.label(index), ", ".join(readers) if readers else "not read"))
        unread = [grid.label(index) for index in changed if index not in read]
        if arguments.unread:
            Path(arguments.unread).write_text("".join("%s\n" % label for label in unread))
            print("drc_union: %d of %d changed windows read, %d left to %s: %s"
                  % (len(changed) - len(unread), len(changed), len(unread), arguments.unread, " ".join(unread) or "none"))
            return 0
        if unread:
            print("drc_union: FAIL: %d of %d changed windows not read: %s" % (len(unread), len(changed), " ".join(unread)))
            return 1
        print("drc_union: all %d changed windows read" % len(changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
