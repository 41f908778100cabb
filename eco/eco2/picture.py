#!/usr/bin/env python3
"""A picture of a metal-only change: cell outlines, the spares used and the touched nets' wires after the change."""
import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import wiring  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--changes", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = wiring.Design(args.def_file, args.tech)
touched = [line.strip() for line in open(args.nets) if line.strip()]
spares = [line.split("\t")[1] for line in open(args.changes) if line.startswith("spare\t")]

layout = kdb.Layout()
layout.dbu = 1.0 / design.units
top = layout.create_cell("change")

# outlines and die, then the wires by layer
cells = layout.layer(1, 0)
used = layout.layer(2, 0)
die = layout.layer(3, 0)
boxes = wiring.cell_boxes(design, args.lefs)
for name, box in boxes.items():
    top.shapes(used if name in spares else cells).insert(box)
corners = [int(value) for value in __import__("re").search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design.text).groups()]
top.shapes(die).insert(kdb.Box(*corners))
layers = {}
for net in touched:
    for element in design.elements(net)[1]:
        for name, box in design.shapes(element):
            if name not in layers:
                layers[name] = layout.layer(10 + len(layers), 0, name)
            top.shapes(layers[name]).insert(box)
missing = [name for name in spares if name not in boxes]
if missing or not touched:
    sys.exit("picture: spares not placed %s, %d touched nets" % (missing[:3], len(touched)))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-font", "0")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [(1, "#c8c8c8", 1), (3, "#000000", 1), (2, "#e03030", 0)]
colors = {"M1": "#404040", "V1": "#000000", "M2": "#1f5fd0", "V2": "#000000", "M3": "#10a040", "V3": "#000000"}
for name, number in sorted(layers.items(), key=lambda item: item[1]):
    styles.append((layout.get_info(number).layer, colors.get(name, "#c08000"), 0))
for number, color, pattern in styles:
    properties = klay.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
height = round(args.width * (corners[3] - corners[1]) / (corners[2] - corners[0]))
view.save_image(args.out, args.width, height)
print("picture: %s, %d nets, %d spares" % (args.out, len(touched), len(spares)))
