import argparse
import math
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

# The platform's KLayout DRC deck on chosen windows of a changed GDS and of its base, cut out with a halo. A marker
# of the change that the base lacks in the same window fails. Markers within EDGE_UM of the cut are left out,
# because the cut itself ends wires there.
WINDOW_UM = 10.0
HALO_UM = 1.0
EDGE_UM = 0.5
DIE_LAYER = (235, 0)
PLANT_LAYER = (20, 0)  # M2


class CheckError(Exception):
    pass


def die_box(layout, top):
    index = layout.find_layer(*DIE_LAYER)
    boxes = [] if index is None else [shape.dbbox() for shape in top.shapes(index).each()]
    if not boxes:
        raise CheckError(f"no die boundary on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    return max(boxes, key=lambda box: box.area())


def window_box(label, die):
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    try:
        column, row = (int(part) for part in label[1:].split("r"))
    except ValueError:
        raise CheckError(f"{label} is no window label")
    if not (label.startswith("c") and 0 <= column < columns and 0 <= row < rows):
        raise CheckError(f"{label} is no window of the {columns} x {rows} grid")
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    return db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                   die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)


def cut(path, boxes, folder, side, plant):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    die = die_box(layout, tops[0])
    written = {}
    for label, box in boxes(die).items():
        clip = layout.clip(tops[0].cell_index(), box.enlarged(HALO_UM, HALO_UM).to_itype(layout.dbu))
        cell = layout.cell(clip)
        if plant:
            index = layout.layer(*PLANT_LAYER)
            centre = box.center()
            cell.shapes(index).insert(db.DBox(centre.x, centre.y, centre.x + 0.004, centre.y + 0.004))
        target = folder / f"{side}_{label}.gds"
        options = db.SaveLayoutOptions()
        options.add_cell(clip)
        layout.write(str(target), options)
        written[label] = target
    return written


def run_deck(deck, gds, seconds):
    gds = gds.resolve()
    report = gds.with_suffix(".lyrdb")
    log = gds.with_suffix(".log")
    with open(log, "w") as output:
        status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd",
                                 f"report_file={report}"], stdout=output, stderr=subprocess.STDOUT,
                                timeout=seconds).returncode
    if status != 0 or not report.is_file():
        raise CheckError(f"the deck did not finish on {gds} (exit {status}, {log})")
    return report


def markers(report, window):
    inside = window.enlarged(EDGE_UM, EDGE_UM)
    found = set()
    try:
        tree = ElementTree.parse(report)
    except ElementTree.ParseError as error:
        raise CheckError(f"{report}: {error}")
    for item in tree.getroot().iter("item"):
        category = (item.findtext("category") or "").strip("'")
        for value in item.iter("value"):
            text = (value.text or "").strip()
            kind, _, body = text.partition(": ")
            if not body:
                raise CheckError(f"{report}: unparsed marker {text!r}")
            numbers = [float(number) for number in body.replace("(", " ").replace(")", " ").replace(";", " ")
                       .replace(",", " ").replace("/", " ").split() if number.replace(".", "", 1).replace("-", "", 1).isdigit()]
            if len(numbers) < 2:
                raise CheckError(f"{report}: unparsed marker {text!r}")
            xs, ys = numbers[0::2], numbers[1::2]
            box = db.DBox(min(xs), min(ys), max(xs), max(ys))
            if box.touches(inside):
                found.add((category, text))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--windows", required=True, help="window labels (cCrR), one a line")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=1200)
    parser.add_argument("--plant", action="store_true", help="add a 4 nm M2 square at each window's centre of the change")
    arguments = parser.parse_args()

    try:
        labels = [line.strip() for line in Path(arguments.windows).read_text().splitlines() if line.strip()]
        folder = Path(arguments.folder)
        folder.mkdir(parents=True, exist_ok=True)
        if not labels:
            print("window_drc: no window to check")
            print("PASS window_drc")
            return 0
        boxes = lambda die: {label: window_box(label, die) for label in labels}
        cuts = {"base": cut(arguments.base, boxes, folder, "base", False),
                "change": cut(arguments.changed, boxes, folder, "change", arguments.plant)}
        reference = db.Layout()
        reference.read(arguments.changed)
        windows = boxes(die_box(reference, reference.top_cells()[0]))
        jobs = [(side, label, path) for side in cuts for label, path in cuts[side].items()]
        with ThreadPoolExecutor(arguments.jobs) as pool:
            reports = dict(zip([(side, label) for side, label, _ in jobs],
                               pool.map(lambda job: run_deck(arguments.deck, job[2], arguments.seconds), jobs)))
        new_total = 0
        for label in labels:
            base = markers(reports[("base", label)], windows[label])
            change = markers(reports[("change", label)], windows[label])
            new = sorted(change - base)
            new_total += len(new)
            print(f"window {label}: {len(base)} markers in the base, {len(change)} in the change, {len(new)} new")
            for category, text in new[:5]:
                print(f"FAULT {label}: {category} {text}")
    except (CheckError, OSError, subprocess.TimeoutExpired, RuntimeError) as error:
        print(f"FAULT {error}")
        print("FAIL window_drc")
        return 1
    if new_total:
        print(f"window_drc: {new_total} markers of the change that the base lacks")
        print("FAIL window_drc")
        return 1
    print(f"window_drc: {len(labels)} windows, no marker that the base lacks")
    print("PASS window_drc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
