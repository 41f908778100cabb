#!/usr/bin/env python3
"""Compares the wiring of two routed DEFs of one design, layer by layer and net by net."""
import argparse
import re
import sys

import klayout.db as kdb

ORIENTS = {
    "N": kdb.Trans.R0, "W": kdb.Trans.R90, "S": kdb.Trans.R180, "E": kdb.Trans.R270,
    "FN": kdb.Trans.M90, "FW": kdb.Trans.M45, "FS": kdb.Trans.M0, "FE": kdb.Trans.M135,
}


def read_tech(path, units):
    """Default widths of the routing layers and the fixed vias, in database units."""
    text = open(path).read()
    widths = {}
    for match in re.finditer(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        if re.search(r"TYPE ROUTING", body) and width:
            widths[match.group(1)] = round(float(width.group(1)) * units)
    vias = {}
    for match in re.finditer(r"^VIA (\w+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\w+) ;(.*?)(?=LAYER|\Z)", match.group(2), re.S):
            for numbers in re.findall(r"RECT ([-\d. ]+);", rects):
                x1, y1, x2, y2 = (round(float(value) * units) for value in numbers.split())
                shapes.append((layer, kdb.Box(x1, y1, x2, y2)))
        vias[match.group(1)] = shapes
    return widths, vias


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    """The statements of a DEF section, each from its dash to its semicolon."""
    return [item.strip() for item in re.split(r";\s*\n(?=\s*-|\s*\Z)", body) if item.strip().startswith("-")]


def generated_via(words):
    """A via of a rule: an array of cuts with enclosures on the layers below and above."""
    value = {}
    index = 0
    while index < len(words):
        key = words[index]
        if key == "+":
            key = words[index + 1]
            counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                      "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
            count = counts.get(key, 0)
            value[key] = words[index + 2:index + 2 + count]
            index += 2 + count
        else:
            index += 1
    width, height = (int(number) for number in value["CUTSIZE"])
    bottom, cut, top = value["LAYERS"]
    space_x, space_y = (int(number) for number in value["CUTSPACING"])
    enclosure = [int(number) for number in value["ENCLOSURE"]]
    rows, columns = (int(number) for number in value.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(number) for number in value.get("ORIGIN", ["0", "0"]))
    offset = [int(number) for number in value.get("OFFSET", ["0", "0", "0", "0"])]
    span_x = columns * width + (columns - 1) * space_x
    span_y = rows * height + (rows - 1) * space_y
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = origin_x - span_x // 2 + column * (width + space_x)
            y = origin_y - span_y // 2 + row * (height + space_y)
            shapes.append((cut, kdb.Box(x, y, x + width, y + height)))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x = origin_x + shift_x - span_x // 2 - enclose_x
        y = origin_y + shift_y - span_y // 2 - enclose_y
        shapes.append((layer, kdb.Box(x, y, x + span_x + 2 * enclose_x, y + span_y + 2 * enclose_y)))
    return shapes


def read_def_vias(text):
    vias = {}
    for item in statements(section(text, "VIAS")):
        words = item.replace("(", " ").replace(")", " ").split()
        name = words[1]
        if "VIARULE" in words:
            vias[name] = generated_via(words[2:])
        else:
            vias[name] = [(layer, kdb.Box(int(x1), int(y1), int(x2), int(y2))) for layer, x1, y1, x2, y2 in
                          re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
    return vias


def read_def(path, tech_widths, tech_vias):
    text = open(path).read()
    vias = dict(tech_vias)
    vias.update(read_def_vias(text))
    rules = {}
    for item in statements(section(text, "NONDEFAULTRULES")):
        rules[item.split()[1]] = {layer: int(width) for layer, width in
                                  re.findall(r"\+ LAYER (\w+) WIDTH (\d+)", item)}
    nets = {}
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        for item in statements(section(text, name)):
            net = item.split()[1]
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", item)
            widths = dict(tech_widths)
            widths.update(rules.get(rule.group(1), {}) if rule else {})
            shapes = wiring(item, special, widths, vias)
            nets[("special " if special else "") + net] = shapes
    return nets


def wiring(item, special, widths, vias):
    """The shapes of one net's routing, as (layer, box) pairs."""
    shapes = []
    start = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD \S+)\b", item)
    if not start:
        return shapes
    tokens = re.findall(r"\(|\)|[^\s()]+", item[start.start():])
    index = 0
    layer = None
    width = 0
    points = []
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            index += 2
            points = []
            last = None
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            else:
                width = widths.get(layer, 0)
            continue
        if token == "SHIELD":
            index += 2
            continue
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                index += 1
            elif keyword == "RECT" and special:
                numbers = [int(value) for value in tokens[index + 3:index + 13] if re.fullmatch(r"-?\d+", value)]
                shapes.append((tokens[index + 2], kdb.Box(*numbers[:4])))
                index += 11
            elif keyword in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                index += 3
            else:
                index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if last is None:
                x, y = int(values[0]), int(values[1])
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
            if last is not None and (x, y) != last[:2]:
                shapes.append((layer, segment(last, (x, y, extension), width)))
            last = (x, y, extension)
            continue
        if token == "RECT":
            numbers = [int(value) for value in tokens[index + 2:index + 6]]
            shapes.append((layer, kdb.Box(last[0] + numbers[0], last[1] + numbers[1],
                                           last[0] + numbers[2], last[1] + numbers[3])))
            index += 6
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1],
                    0)
            index = close + 1
            continue
        if token in vias:
            orient = ORIENTS.get(tokens[index + 1], None) if index + 1 < len(tokens) else None
            index += 2 if orient is not None else 1
            repeat = (1, 1, 0, 0)
            if index < len(tokens) and tokens[index] == "DO":
                repeat = tuple(int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                index += 7
            transform = orient if orient is not None else kdb.Trans.R0
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    place = kdb.Trans(last[0] + column * repeat[2], last[1] + row * repeat[3])
                    for via_layer, box in vias[token]:
                        shapes.append((via_layer, box.transformed(place * transform)))
            continue
        index += 1
    return shapes


def segment(start, end, width):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    half = width // 2
    if y1 == y2:
        low, high = (x1 - extension1, x2 + extension2) if x1 <= x2 else (x2 - extension2, x1 + extension1)
        return kdb.Box(low, y1 - half, high, y1 + width - half)
    low, high = (y1 - extension1, y2 + extension2) if y1 <= y2 else (y2 - extension2, y1 + extension1)
    return kdb.Box(x1 - half, low, x1 + width - half, high)


def layers_of(nets):
    regions = {}
    for shapes in nets.values():
        for layer, box in shapes:
            regions.setdefault(layer, kdb.Region()).insert(box)
    return regions


def layer_order(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    return (int(match.group(2)) * 2 + (1 if match.group(1) == "V" else 0), name) if match else (100, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--before", required=True, help="DEF of the release")
    parser.add_argument("--after", required=True, help="DEF of the change")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--allowed", help="file of the nets that may change, one a line")
    parser.add_argument("--report", required=True, help="table written: layer, changed, areas")
    parser.add_argument("--nets", help="file written: the nets whose wiring changed")
    args = parser.parse_args()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.before).read()).group(1))
    widths, vias = read_tech(args.tech, units)
    before = read_def(args.before, widths, vias)
    after = read_def(args.after, widths, vias)
    if not before or not after:
        sys.exit("mask_compare: no wiring read")

    changed_nets = []
    for net in sorted(set(before) | set(after)):
        old = sorted((layer, box.to_s()) for layer, box in before.get(net, []))
        new = sorted((layer, box.to_s()) for layer, box in after.get(net, []))
        if old != new:
            changed_nets.append(net)
    if args.nets:
        with open(args.nets, "w") as stream:
            stream.writelines(net + "\n" for net in changed_nets)

    old_layers = layers_of(before)
    new_layers = layers_of(after)
    scale = 1.0 / (units * units)
    failed = []
    with open(args.report, "w") as stream:
        stream.write("layer\tchanged\tadded_um2\tremoved_um2\n")
        for layer in sorted(set(old_layers) | set(new_layers), key=layer_order):
            old = old_layers.get(layer, kdb.Region()).merged()
            new = new_layers.get(layer, kdb.Region()).merged()
            added = (new - old).area() * scale
            removed = (old - new).area() * scale
            changed = added > 0 or removed > 0
            stream.write("%s\t%s\t%.4f\t%.4f\n" % (layer, "yes" if changed else "no", added, removed))
            print("%-4s %-3s added %.4f um2, removed %.4f um2" % (layer, "yes" if changed else "no", added, removed))
            if changed and layer in args.held:
                failed.append("layer %s changed" % layer)
    print("%d nets of %d changed their wiring" % (len(changed_nets), len(after)))

    if args.allowed:
        allowed = set(line.strip() for line in open(args.allowed) if line.strip())
        others = [net for net in changed_nets if net not in allowed]
        for net in others[:10]:
            print("  changed, not allowed: %s" % net)
        if others:
            failed.append("%d nets outside the change" % len(others))
    if failed:
        print("FAIL " + ", ".join(failed))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
