"""Checks that the top's GDS names each lane as a reference to an empty cell, and that the merged GDS is the same top
with the lane's own layout in that cell."""

import argparse
import sys
from collections import Counter

import klayout.db as db


def contents(layout, cell):
    """Shapes of the cell itself by layer, and its instances by the cell they place."""
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count:
            shapes[(info.layer, info.datatype)] += count
    placed = Counter()
    for instance in cell.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    return shapes, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's GDS with the lanes as references")
    parser.add_argument("--flat", required=True, help="the merged GDS")
    parser.add_argument("--block", required=True, help="the lane's own GDS")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--block-cell", required=True)
    parser.add_argument("--copies", type=int, required=True)
    args = parser.parse_args()

    faults = []
    layouts = {}
    for role, path in (("top", args.top), ("flat", args.flat), ("block", args.block)):
        layout = db.Layout()
        layout.read(path)
        layouts[role] = layout
        names = [cell.name for cell in layout.top_cells()]
        wanted = args.block_cell if role == "block" else args.top_cell
        if names != [wanted]:
            faults.append(f"{path}: top cells {', '.join(names) or 'none'}, {wanted} expected")

    cells = {}
    for role, layout in layouts.items():
        for name in (args.top_cell, args.block_cell):
            cell = layout.cell(name)
            if cell is not None:
                cells[(role, name)] = contents(layout, cell)
    for role in ("top", "flat"):
        if (role, args.top_cell) not in cells or (role, args.block_cell) not in cells:
            faults.append(f"{role}: no {args.top_cell} or no {args.block_cell} cell")
    if faults:
        report(faults)

    top_shapes, top_placed = cells[("top", args.top_cell)]
    flat_shapes, flat_placed = cells[("flat", args.top_cell)]
    print(f"{args.top}: {args.top_cell} with {sum(top_shapes.values())} shapes of its own, "
          f"{top_placed[args.block_cell]} references to {args.block_cell}, {sum(top_placed.values())} instances")
    if top_placed[args.block_cell] != args.copies:
        faults.append(f"{args.top}: {top_placed[args.block_cell]} references to {args.block_cell}, {args.copies} expected")
    lane_shapes, lane_placed = cells[("top", args.block_cell)]
    if lane_shapes or lane_placed:
        faults.append(f"{args.top}: {args.block_cell} is not empty ({sum(lane_shapes.values())} shapes, "
                      f"{sum(lane_placed.values())} instances)")

    # the merge adds the lane's layout and changes nothing of the top's own
    if flat_shapes != top_shapes:
        changed = sorted(set(flat_shapes) ^ set(top_shapes) | {key for key in top_shapes if flat_shapes[key] != top_shapes[key]})
        faults.append(f"{args.flat}: the top's own shapes differ on layers {changed[:5]}")
    if flat_placed != top_placed:
        faults.append(f"{args.flat}: the top's instances differ from {args.top}")
    merged = cells[("flat", args.block_cell)]
    own = cells.get(("block", args.block_cell))
    print(f"{args.flat}: {args.block_cell} with {sum(merged[0].values())} shapes of its own, "
          f"{sum(merged[1].values())} instances")
    if own is None or merged != own:
        faults.append(f"{args.flat}: {args.block_cell} differs from the top cell of {args.block}")
    report(faults)


def report(faults):
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"hand-off GDS: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
