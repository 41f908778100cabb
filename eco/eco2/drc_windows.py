#!/usr/bin/env python3
"""Finds the sign-off DRC windows that hold the wires of a metal-only change, and the runs that drew them."""
import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as kdb
import klayout.rdb as rdb

import mask_compare

# the drc check cuts the die into equal windows of at most 10 um a side and runs its deck on 36 of them or a fifth,
# whichever is more (sign-off manual, decks, ASAP7)
WINDOW_UM = 10
WINDOWS_AT_LEAST = 36

# a window's GDS holds every shape that comes within about 0.6 um of its grid cell, whole
SPILL_UM = 1.0

# GDS layers of the platform's KLayout layer map; a window puts drawn and pin shapes both on datatype 0
GDS_LAYERS = {"M1": 19, "M2": 20, "V0": 18, "V1": 21, **{"M%d" % n: 10 * n for n in range(3, 10)},
              **{"V%d" % n: 10 * n + 5 for n in range(2, 10)}}
DIEAREA_LAYER = 235


def fail(message):
    print("drc_windows: " + message)
    print("FAIL")
    sys.exit(1)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        fail(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def die_area(text, units):
    match = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not match:
        return None
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return kdb.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


def box_corners(box):
    return box.left, box.bottom, box.right, box.top


def same_box(first, second):
    return not first.empty() and all(abs(a - b) < 0.001 for a, b in zip(box_corners(first), box_corners(second)))


class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(round(die.width(), 6) / WINDOW_UM)
        self.lines = math.ceil(round(die.height(), 6) / WINDOW_UM)
        self.pitch_x = die.width() / self.columns
        self.pitch_y = die.height() / self.lines

    def total(self):
        return self.columns * self.lines

    def sample(self):
        return min(self.total(), max(WINDOWS_AT_LEAST, math.ceil(self.total() / 5)))

    def box(self, square):
        column, line = square
        left, bottom = self.die.left, self.die.bottom
        return kdb.DBox(left + column * self.pitch_x, bottom + line * self.pitch_y,
                        left + (column + 1) * self.pitch_x, bottom + (line + 1) * self.pitch_y)

    def squares(self):
        return [(column, line) for line in range(self.lines) for column in range(self.columns)]

    def touched(self, box):
        return [square for square in self.squares() if self.box(square).touches(box)]

    def holding(self, point):
        column = math.floor((point.x - self.die.left) / self.pitch_x)
        line = math.floor((point.y - self.die.bottom) / self.pitch_y)
        if 0 <= column < self.columns and 0 <= line < self.lines:
            return column, line
        return None


CELL_PATTERN = "*_ASAP7_75t_*"


class Change:
    """The shapes of the touched nets that differ between the two DEFs, by grid cell and layer."""

    def __init__(self, args):
        text = open(args.before).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            fail("no UNITS in %s" % args.before)
        self.units = int(units.group(1))
        widths, vias = mask_compare.read_tech(args.tech, self.units)
        if not widths or not vias:
            fail("no routing layers or vias in %s" % args.tech)
        die = [die_area(text, self.units), die_area(open(args.after).read(), self.units)]
        if any(box is None for box in die) or die[0] != die[1]:
            fail("the DEFs have no DIEAREA or different ones: %s" % die)
        self.grid = Grid(die[0])
        before = mask_compare.read_def(args.before, widths, vias)
        after = mask_compare.read_def(args.after, widths, vias)
        if not before or not after:
            fail("no wiring read from the DEFs")

        self.nets = [line.strip() for line in open(args.nets) if line.strip()]
        if not self.nets:
            fail("no nets in %s" % args.nets)
        unknown = [net for net in self.nets if net not in before and net not in after]
        if unknown:
            fail("%d nets of %s are in neither DEF, e.g. %s" % (len(unknown), args.nets, unknown[0]))

        # shapes added and removed, net by net
        self.count = collections.Counter()
        added = collections.defaultdict(kdb.Region)
        removed = collections.defaultdict(kdb.Region)
        for net in self.nets:
            old = collections.Counter((layer, *box_corners(box)) for layer, box in before.get(net, []))
            new = collections.Counter((layer, *box_corners(box)) for layer, box in after.get(net, []))
            for kept, gone, target in ((new, old, added), (old, new, removed)):
                for layer, *corners in (kept - gone).elements():
                    box = kdb.Box(*corners)
                    self.count.update(self.grid.touched(box.to_dtype(1.0 / self.units)))
                    target[layer].insert(box)

        # in each window, what the changed lane must show and what it must not: removed metal that no other
        # shape of the changed lane covers. Cells draw their pins on M1, so removed M1 is not looked for there.
        removed.pop("M1", None)
        cover = collections.defaultdict(kdb.Region)
        for shapes in after.values():
            for layer, box in shapes:
                if layer in removed:
                    cover[layer].insert(box)

        # some cells draw on M2 inside their outline (the scan flops), which covers removed wiring there too
        if args.gds:
            layout = kdb.Layout()
            layout.read(args.gds)
            top = layout.top_cell()
            scale = kdb.ICplxTrans(layout.dbu * self.units)
            for layer in removed:
                if layer in GDS_LAYERS:
                    shapes = top.begin_shapes_rec(layout.layer(GDS_LAYERS[layer], 0))
                    shapes.unselect_all_cells()
                    shapes.select_cells(CELL_PATTERN)
                    cover[layer] += kdb.Region(shapes).transformed(scale)
        self.expected = {}
        for square in self.count:
            cell = kdb.Region(self.grid.box(square).to_itype(1.0 / self.units))
            self.expected[square] = []
            for layer in sorted(set(added) | set(removed)):
                if layer in GDS_LAYERS:
                    present = added.get(layer, kdb.Region()) & cell
                    absent = (removed.get(layer, kdb.Region()) - cover[layer]) & cell
                    self.expected[square].append((layer, present, absent))

    def stale(self, square, layout, top):
        """What a window's GDS lacks of the changed wiring, or still holds of the removed one."""
        scale = kdb.ICplxTrans(1.0 / (self.units * layout.dbu))
        found = []
        for layer, present, absent in self.expected.get(square, []):
            metal = kdb.Region(top.begin_shapes_rec(layout.layer(GDS_LAYERS[layer], 0)))
            missing = (present.transformed(scale) - metal).area() * layout.dbu ** 2
            extra = (absent.transformed(scale) & metal).area() * layout.dbu ** 2
            if missing:
                found.append("%s lacks %.4f um2 of new wiring" % (layer, missing))
            if extra:
                found.append("%s holds %.4f um2 of removed wiring" % (layer, extra))
        return found


def rule_name(category):
    # the deck leaves one category name blank and runs others into their description
    name = category.name().strip() or category.description.split(" : ")[0].strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def marker_key(rule, box):
    return rule, tuple(round(value * 4000) for value in box_corners(box))


def read_markers(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    markers = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        box = kdb.DBox()
        for value in item.each_value():
            part = value_box(value)
            if part is not None:
                box += part
        if box.empty():
            raise ValueError("a marker of %s has no shape" % rule)
        markers.append((rule, box))
    return markers


def read_window(path, change):
    """The grid cell of one drawn window, from the bounding box of its V1 cuts, and how it differs from the DEF."""
    grid = change.grid
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise ValueError("no top cell")
    outline = top.dbbox_per_layer(layout.layer(DIEAREA_LAYER, 0))
    if not same_box(outline, grid.die):
        raise ValueError("its die outline %s is not the DEF's %s" % (outline, grid.die))
    cuts = top.dbbox_per_layer(layout.layer(GDS_LAYERS["V1"], 0))
    if cuts.empty():
        raise ValueError("no V1 cut")
    square = grid.holding(cuts.center())
    if square is None or not cuts.inside(grid.box(square).enlarged(SPILL_UM, SPILL_UM)):
        raise ValueError("its V1 cuts %s fit no grid cell" % cuts)
    return square, change.stale(square, layout, top)


def read_run(folder, change, after_hash, after_path):
    """The windows that one sign-off run drew, as {grid cell: details}, and the problems found."""
    grid = change.grid
    name = os.path.basename(os.path.normpath(folder))
    problems = []
    windows = {}
    run = {"name": name, "windows": windows, "problems": problems, "status": "?", "def": "?"}

    # the check's verdict and inputs
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append("%s: no drc result in report.json (%s)" % (name, error))
        return run
    run["status"] = check.get("status", "?")
    if run["status"] != "pass":
        problems.append("%s: drc status is %s" % (name, run["status"]))
    broken = {item["name"][len("rule/"):] for item in check.get("items", [])
              if item.get("name", "").startswith("rule/") and item.get("status") != "pass"}

    # the sign-off hashes its inputs when it writes the report, which can be after a new layout replaced the one
    # that the windows were cut from, so the windows are held to the DEF below as well
    inputs = report.get("inputs", {})
    recorded = [digest for path, digest in inputs.items() if os.path.realpath(path) == os.path.realpath(after_path)]
    if after_hash in inputs.values():
        run["def"] = after_hash
    elif recorded:
        run["def"] = recorded[0]
        problems.append("%s: ran on another version of %s (sha256 %s)" % (name, after_path, recorded[0][:12]))
    else:
        problems.append("%s: records no sha256 of %s" % (name, after_path))

    # the sample size
    entries = os.listdir(os.path.join(folder, "drc")) if os.path.isdir(os.path.join(folder, "drc")) else []
    drawn = sorted(int(match.group(1)) for match in (re.fullmatch(r"window(\d+)\.gds", entry) for entry in entries)
                   if match)
    if not drawn:
        problems.append("%s: no window GDS in drc/" % name)
        return run
    if drawn != list(range(len(drawn))) or len(drawn) != grid.sample():
        absent = sorted(set(range(max(drawn[-1] + 1, grid.sample()))) - set(drawn))
        problems.append("%s: %d window GDS (%s absent), the check draws %d of %d" % (
            name, len(drawn), " ".join("window%d" % index for index in absent) or "none", grid.sample(), grid.total()))
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match and (int(match.group(1)), int(match.group(2))) != (len(drawn), grid.total()):
            problems.append("%s: the check notes %s of %s windows, %d GDS are here and the grid has %d" % (
                name, match.group(1), match.group(2), len(drawn), grid.total()))

    # each window on its grid cell, with its markers
    counted = set()
    for index in drawn:
        path = os.path.join(folder, "drc", "window%d" % index)
        try:
            square, stale = read_window(path + ".gds", change)
            markers = read_markers(path + ".lyrdb")
        except (OSError, RuntimeError, ValueError) as error:
            problems.append("%s: window%d: %s" % (name, index, error))
            continue
        if square in windows:
            problems.append("%s: window%d and window%d lie on one grid cell %s" % (
                name, windows[square]["index"], index, square))
        if stale:
            problems.append("%s: window%d was cut from another layout: %s" % (name, index, ", ".join(stale)))
        box = grid.box(square)
        inside = [(rule, marker) for rule, marker in markers if marker.touches(box)]
        counted.update(marker_key(rule, marker) for rule, marker in inside)
        windows[square] = {"index": index, "markers": len(markers), "inside": len(inside),
                           "judged": sum(rule in broken for rule, _ in inside), "current": not stale}

    # the check's own list of markers must lie in the windows as mapped here
    try:
        listed = set()
        for line in open(os.path.join(folder, "drc", "violations.txt")):
            if line.strip():
                rule, *numbers = line.split()
                listed.add(marker_key(rule, kdb.DBox(*(float(number) for number in numbers))))
    except (OSError, ValueError, TypeError) as error:
        problems.append("%s: drc/violations.txt unreadable (%s)" % (name, error))
        listed = set()
    run["listed"] = len(listed)
    run["unlisted"] = len(counted - listed)
    if listed - counted:
        problems.append("%s: %d markers of drc/violations.txt lie in no window as mapped" % (
            name, len(listed - counted)))
    return run


def grid_table(header, rows):
    cells = [header] + rows
    widths = [max(len(line) for row in cells for line in row[column].split("\n")) for column in range(len(header))]

    def rule(mark):
        return "+" + "+".join(mark * (width + 2) for width in widths) + "+\n"

    def lines(row):
        height = max(len(cell.split("\n")) for cell in row)
        parts = [cell.split("\n") + [""] * (height - len(cell.split("\n"))) for cell in row]
        return "".join("| " + " | ".join(parts[column][at].ljust(widths[column]) for column in range(len(row))) + " |\n"
                       for at in range(height))

    return rule("-") + lines(header) + rule("=") + "".join(lines(row) + rule("-") for row in rows)


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the release")
    parser.add_argument("--after", required=True, help="DEF of the change")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--nets", required=True, help="file of the touched nets, one a line")
    parser.add_argument("--gds", help="GDS of the change, whose cells' own metal covers removed wiring")
    parser.add_argument("--run", action="append", required=True, help="sign-off output folder with drc/; repeatable")
    parser.add_argument("--table", required=True, help="RST table written")
    args = parser.parse_args()
    for path in [args.before, args.after, args.tech, args.nets] + args.run:
        if not os.path.exists(path):
            fail("%s is missing" % path)

    # changed shapes on the grid
    after_hash = sha256(args.after)
    try:
        change = Change(args)
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        fail("cannot read the DEFs, the LEF or the nets: %s" % error)
    grid = change.grid
    if not change.count:
        fail("the %d nets have the same wiring in both DEFs" % len(change.nets))
    print("drc_windows: the DEF of the change has sha256 %s" % after_hash)
    print("drc_windows: the changed shapes of %d nets lie in %d of the %d x %d windows of %.3f x %.3f um" % (
        len(change.nets), len(change.count), grid.columns, grid.lines, grid.pitch_x, grid.pitch_y))

    # the draws
    runs = [read_run(folder, change, after_hash, args.after) for folder in args.run]
    problems = [problem for run in runs for problem in run["problems"]]
    for run in runs:
        print("run %s: drc %s, DEF sha256 %s, %d windows drawn, %d with changed wires; %d markers of the check's list "
              "found in them, %d more in them that it leaves out" % (
                  run["name"], run["status"], run["def"][:12], len(run["windows"]),
                  len(set(run["windows"]) & set(change.count)), run.get("listed", 0), run.get("unlisted", 0)))

    # the table
    header = ["Column, line", "Window (um)", "Changed shapes", "Drawn by", "Markers"]
    rows = []
    drawn = []
    undrawn = []
    for square in sorted(change.count, key=lambda square: (square[1], square[0])):
        box = grid.box(square)
        drawers = [(run["name"], run["windows"][square]) for run in runs if run["status"] == "pass"
                   and square in run["windows"] and run["windows"][square]["current"]]
        (drawn if drawers else undrawn).append(square)
        rows.append([
            "%d, %d" % square,
            "(%.3f, %.3f) (%.3f, %.3f)" % (box.left, box.bottom, box.right, box.top),
            str(change.count[square]),
            "\n".join("%s, window%d" % (name, window["index"]) for name, window in drawers) or "none",
            "\n".join("%d in, %d judged, %d around" % (
                window["inside"], window["judged"], window["markers"] - window["inside"]) for _, window in drawers),
        ])
    with open(args.table, "w") as stream:
        stream.write(grid_table(header, rows))

    print("drawn by a passing run of this layout: %s" % (" ".join("(%d, %d)" % square for square in drawn) or "none"))
    print("not drawn: %s" % (" ".join("(%d, %d)" % square for square in undrawn) or "none"))
    if undrawn:
        problems.append("%d windows with changed wires drawn by no run" % len(undrawn))
    for problem in problems:
        print("  " + problem)
    if problems:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
