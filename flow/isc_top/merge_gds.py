"""Merges hardened blocks' layouts into the top's GDS, each kit cell kept once."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's GDS, the blocks in it as empty cells")
    parser.add_argument("--block", nargs="+", required=True, help="a block's GDS, its top cell named as the block")
    parser.add_argument("--black-boxes", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the blocks come first; the top's own copies of cells already read, the blocks among them, are skipped
    layout = db.Layout()
    blocks = []
    for path in args.block:
        known = {cell.name for cell in layout.each_cell()}
        layout.read(path)
        blocks += [cell.name for cell in layout.top_cells() if cell.name not in known]
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(args.top, options)

    tops = [cell for cell in layout.top_cells() if cell.name not in blocks]
    if len(tops) != 1:
        sys.exit(f"expected one top cell besides the blocks, found {', '.join(cell.name for cell in tops) or 'none'}")
    top = tops[0]
    allowed = re.compile(args.black_boxes or "$^")
    used = [layout.cell(index) for index in top.called_cells()]
    empty = [cell.name for cell in used if cell.is_empty() and not allowed.fullmatch(cell.name)]
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    renamed = [cell.name for cell in used if "$" in cell.name]
    if renamed:
        sys.exit(f"{len(renamed)} cells were read twice under other names, such as {', '.join(sorted(renamed)[:5])}")

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(args.out)
    print(f"{args.out}: top cell {top.name} with {', '.join(blocks)}, {len(used)} cells below it")


if __name__ == "__main__":
    main()
