"""Streams a routed DEF to GDS with KLayout, the cells taken from the kit's GDS files."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--black-boxes", default="", help="masters that may have no layout, as a regular expression")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the layer map is the platform's; LEF paths are given whole, since the technology file's count from the DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.gds
    lefdef.macro_resolution_mode = 2
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.design, options)
    top = layout.top_cell()

    # every master needs its layout, unless it is a black box
    allowed = re.compile(args.black_boxes or "$^")
    missing = [cell.name for cell in layout.each_cell()
               if cell.is_ghost_cell() and not allowed.fullmatch(cell.name)]
    if missing:
        sys.exit(f"no layout for {len(missing)} masters, such as {', '.join(sorted(missing)[:5])}")

    # pin shapes are drawn metal too, since the deck reads only the drawn datatype
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == args.pin_datatype:
            drawn = layout.layer(info.layer, 0)
            top.shapes(drawn).insert(top.shapes(index))

    layout.write(args.out)
    print(f"{args.out}: top cell {top.name}, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
