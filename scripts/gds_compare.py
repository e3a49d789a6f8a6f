import argparse
import hashlib
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# The drc check cuts the die into windows of about 10 um, stretched to fill it, and numbers them row by row.
WINDOW_UM = 10.0
DIE_LAYER = (235, 0)


class CompareError(Exception):
    pass


def layer_names(technology):
    text = Path(technology).read_text()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise CompareError(f"no layer map in {technology}")
    return names


def read_layout(path):
    if not Path(path).is_file():
        raise CompareError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}\n".encode())
            digest.update("\n".join(shapes).encode())
    return digest.hexdigest()


def placements(layout, top):
    placed = {}
    for instance in top.each_inst():
        key = f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.size()}"
        placed[key] = (layout.cell(instance.cell_index).name, instance.dbbox())
    return placed


# Vias are cells of their own, so a via or a cell that the change adds or removes shows as a placement, on the
# layers that its cell draws.
def cell_layers(layout, name, names):
    cell = layout.cell(name)
    found = []
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.append(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    return found


def top_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), []
    region = db.Region(top.shapes(index))
    texts = sorted(str(shape) for shape in top.shapes(index).each() if shape.is_text())
    return region, texts


def window_grid(layout, top):
    index = layout.find_layer(*DIE_LAYER)
    boundaries = [] if index is None else [shape.dbbox() for shape in top.shapes(index).each()]
    if not boundaries:
        raise CompareError(f"no die boundary on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    box = max(boundaries, key=lambda box: box.area())
    columns = math.ceil(box.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(box.height() / WINDOW_UM - 1e-9)
    return box, columns, rows


def windows_of(boxes, die, columns, rows):
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    found = set()
    for box in boxes:
        first_column = max(0, int((box.left - die.left) // pitch_x))
        last_column = min(columns - 1, int((box.right - die.left) // pitch_x))
        first_row = max(0, int((box.bottom - die.bottom) // pitch_y))
        last_row = min(rows - 1, int((box.top - die.bottom) // pitch_y))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                found.add((row, column))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer comparison of two GDS files of one design.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--windows", help="write the drc windows that hold a changed shape to this file")
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.technology)
        base, base_top = read_layout(arguments.base)
        changed, changed_top = read_layout(arguments.changed)
        if base.dbu != changed.dbu:
            raise CompareError(f"database units differ: {base.dbu} and {changed.dbu}")
        if base_top.name != changed_top.name:
            raise CompareError(f"top cells differ: {base_top.name} and {changed_top.name}")

        # CELLS AND PLACES
        base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
        changed_cells = {cell.name: cell for cell in changed.each_cell()
                         if cell.cell_index() != changed_top.cell_index()}
        cell_changes = sorted(set(base_cells) ^ set(changed_cells))
        for name in sorted(set(base_cells) & set(changed_cells)):
            if cell_digest(base, base_cells[name]) != cell_digest(changed, changed_cells[name]):
                cell_changes.append(name)
        base_places = placements(base, base_top)
        changed_places = placements(changed, changed_top)
        placed_only_base = sorted(set(base_places) - set(changed_places))
        placed_only_changed = sorted(set(changed_places) - set(base_places))
        via_counts = {}
        via_boxes = {}
        moved_cells = []
        for side, keys, places, layout in (("removed", placed_only_base, base_places, base),
                                           ("added", placed_only_changed, changed_places, changed)):
            for key in keys:
                cell, box = places[key]
                if not cell.startswith("VIA"):
                    moved_cells.append(f"{side} {key}")
                for name in cell_layers(layout, cell, names):
                    counts = via_counts.setdefault(name, {"removed": 0, "added": 0})
                    counts[side] += 1
                    via_boxes.setdefault(name, []).append(box)

        # SHAPES OF THE TOP CELL
        layers = set()
        for layout in (base, changed):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
        die, columns, rows = window_grid(changed, changed_top)
        lines = []
        changed_layers = []
        changed_boxes = []
        for layer, datatype in sorted(layers):
            name = names.get((layer, datatype), f"{layer}/{datatype}")
            base_region, base_texts = top_region(base, base_top, layer, datatype)
            changed_region, changed_texts = top_region(changed, changed_top, layer, datatype)
            removed = base_region - changed_region
            added = changed_region - base_region
            vias = via_counts.get(name, {"removed": 0, "added": 0})
            if removed.is_empty() and added.is_empty() and base_texts == changed_texts and vias == {"removed": 0, "added": 0}:
                continue
            area = (removed.area() + added.area()) * changed.dbu * changed.dbu
            boxes = [polygon.bbox().to_dtype(changed.dbu) for polygon in removed.each()]
            boxes += [polygon.bbox().to_dtype(changed.dbu) for polygon in added.each()]
            boxes += via_boxes.get(name, [])
            changed_boxes += boxes
            windows = windows_of(boxes, die, columns, rows)
            changed_layers.append(name)
            lines.append(f"{name:10s} {layer:>3d}/{datatype:<3d} {removed.count():6d} {added.count():6d} "
                         f"{vias['removed']:6d} {vias['added']:6d} {area:10.4f} {len(windows):4d}"
                         + ("" if base_texts == changed_texts else "  labels differ"))
    except (CompareError, RuntimeError) as error:
        print(f"FAULT {error}")
        print("FAIL gds_compare")
        return 1

    windows = windows_of(changed_boxes, die, columns, rows)
    labels = [f"c{column}r{row}" for row, column in windows]
    print(f"gds_compare: {arguments.base} against {arguments.changed}")
    print(f"cells whose layout differs: {len(cell_changes)}{': ' + ' '.join(cell_changes[:10]) if cell_changes else ''}")
    print(f"via placements only in the base: {len(placed_only_base) - sum(entry.startswith('removed') for entry in moved_cells)}, "
          f"only in the change: {len(placed_only_changed) - sum(entry.startswith('added') for entry in moved_cells)}")
    print(f"cell placements that differ: {len(moved_cells)}")
    for entry in moved_cells[:10]:
        print(f"  {entry}")
    print()
    print("shapes of the top cell, and placements of vias and cells, that differ, by layer (shapes as merged polygons):")
    print(f"{'layer':10s} {'gds':7s} {'shapes':>13s} {'placements':>13s} {'area um2':>10s} {'windows':>7s}")
    print(f"{'':18s} {'removed':>6s} {'added':>6s} {'removed':>6s} {'added':>6s}")
    print("\n".join(lines) if lines else "none")
    print()
    print(f"layers that change: {len(changed_layers)}: {' '.join(changed_layers) if changed_layers else 'none'}")
    print(f"drc windows that hold a changed shape ({columns} x {rows} of {die.width() / columns:.3f} x "
          f"{die.height() / rows:.3f} um): {len(labels)}: {' '.join(labels) if labels else 'none'}")
    if arguments.windows:
        Path(arguments.windows).write_text("".join(f"{label}\n" for label in labels))
    print("PASS gds_compare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
