#!/usr/bin/env python3
"""Wiring of a metal-only change, edited as DEF text between the edit, the router's session and the final layout."""
import argparse
import re
import sys

import klayout.db as kdb

import mask_compare

UPPER_LAYERS = ("V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9")


class Design:
    """A DEF whose signal nets can be taken apart into their wiring elements and written back."""

    def __init__(self, path, tech):
        self.text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        self.widths, tech_vias = mask_compare.read_tech(tech, self.units)
        self.vias = dict(tech_vias)
        for name, shapes in mask_compare.read_def_vias(self.text).items():
            self.vias[name] = shapes
        self.start = self.text.index("\nNETS ")
        self.end = self.text.index("END NETS", self.start)
        self.nets = {}
        for match in re.finditer(r"\n    - (\S+) .*?;(?=\n)", self.text[self.start:self.end], re.S):
            self.nets[match.group(1)] = match.group(0)

    def elements(self, net):
        """The net's header and its wiring elements, fixed and routed, each as the text after FIXED, ROUTED or
        NEW."""
        item = self.nets[net].rstrip()[:-1].rstrip()
        start = re.search(r"\+ (ROUTED|FIXED)\b", item)
        if not start:
            return item, []
        header, routing = item[:start.start()], item[start.start():]
        if re.search(r"\+ (?!ROUTED|FIXED)[A-Z]", routing):
            sys.exit("wiring: net %s has properties after its routing" % net)
        elements = []
        for part in re.split(r"\+ (?:ROUTED|FIXED)\b", routing):
            elements.extend(element.strip() for element in re.split(r"\n\s*NEW ", part) if element.strip())
        return header.rstrip(), elements

    def set_elements(self, net, header, elements, fixed=()):
        routing = ""
        for keyword, group in (("FIXED", [element for element in elements if element in fixed]),
                               ("ROUTED", [element for element in elements if element not in fixed])):
            if group:
                routing += "\n      + %s " % keyword + "\n      NEW ".join(group)
        self.nets[net] = header + routing + " ;"

    def shapes(self, element):
        """The (layer, box) shapes of one wiring element."""
        return mask_compare.wiring("- n + ROUTED " + element + " ;", False, self.widths, self.vias)

    def write(self, path):
        body = self.text[self.start:self.end]
        body = re.sub(r"\n    - (\S+) .*?;(?=\n)", lambda match: self.nets.get(match.group(1), match.group(0)), body,
                      flags=re.S)
        with open(path, "w") as stream:
            stream.write(self.text[:self.start] + body + self.text[self.end:])


def is_upper(shapes):
    return any(layer in UPPER_LAYERS for layer, box in shapes)


def cell_boxes(design, lefs):
    """The placed cells' outlines, by name."""
    sizes = {}
    for path in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                              re.S | re.M):
            sizes[name] = (round(float(width) * design.units), round(float(height) * design.units))
    boxes = {}
    components = design.text[design.text.index("\nCOMPONENTS "):design.text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"\n    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
        width, height = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name.replace("\\", "")] = kdb.Box(int(x), int(y), int(x) + width, int(y) + height)
    return boxes


def region(design, elements):
    layers = {}
    for element in elements:
        for layer, box in design.shapes(element):
            layers.setdefault(layer, kdb.Region()).insert(box)
    return layers


def touches(design, element, layers):
    return any(layer in layers and not layers[layer].interacting(kdb.Region(box)).is_empty()
               for layer, box in design.shapes(element))


def components(design, elements):
    """The groups of elements that touch one another on some layer."""
    groups = []
    for element in elements:
        joined = [group for group in groups if touches(design, element, region(design, group))]
        merged = [element]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return groups


def branches(design, pruned, touched, changes, lefs):
    """Wiring that the router took off the nets that lost pins, given to the nets that the pins moved to: each branch
    that reaches moved pins of one new net only, less the elements that touch the wiring left on its old net.
    Returns the elements to take off each net and to give to each."""
    boxes = cell_boxes(design, lefs)
    moved = {}
    for line in open(changes):
        words = line.rstrip("\n").split("\t")
        if words[0] == "pin":
            moved.setdefault((words[1], words[3]), set()).add(words[4])
    taken = {}
    given = {}
    for net in touched:
        if net not in pruned.nets or net not in design.nets:
            continue
        _, elements = design.elements(net)
        _, after = pruned.elements(net)
        left = region(pruned, after)
        lost = [element for element in elements if not all(
            layer in left and (kdb.Region(box) - left[layer]).is_empty() for layer, box in design.shapes(element))]
        if not lost:
            continue
        stay = [element for element in elements if element not in lost]
        for group in components(design, lost):
            targets = set()
            for element in group:
                words = element.replace("(", " ").replace(")", " ").split()
                if words[0] != "M1" or words[-1] not in design.vias:
                    continue
                point = kdb.Point(int(words[1]), int(words[2]))
                for cell, box in boxes.items():
                    if box.contains(point) and (cell, net) in moved:
                        targets |= moved[(cell, net)]
            if len(targets) != 1:
                continue
            target = targets.pop()

            # the branch is cut off where it meets the wiring that stays; a via or wire of the upper layers there
            # stays on the old net as a stub, and the cut moves on into the branch
            cut = []
            while True:
                kept = region(design, stay)
                meeting = [element for element in group if element not in cut and element not in stay
                           and touches(design, element, kept)]
                if not meeting:
                    break
                for element in meeting:
                    (stay if is_upper(design.shapes(element)) else cut).append(element)
            rest = [element for element in group if element not in cut and element not in stay]
            given.setdefault(target, []).extend(rest)
            print("wiring: %s gives %d elements to %s, %d cut" % (net, len(rest), target, len(cut)))
        taken[net] = [element for element in lost if element not in stay]
    return taken, given


def landing(design, element, others, before):
    """A short wire under a held via whose lower pad meets no other wiring of its net, along the wire that ran on from
    the pad before the edit, so that the pad keeps its layer's minimum area. None where the pad is met."""
    words = element.replace("(", " ").replace(")", " ").split()
    layer = words[0]
    if words[-1] not in design.vias or layer in UPPER_LAYERS or not is_upper(design.shapes(element)):
        return None
    pad = [box for name, box in design.shapes(element) if name == layer][0]
    if layer in others and not others[layer].interacting(kdb.Region(pad)).is_empty():
        return None
    x, y = int(words[1]), int(words[2])
    width = design.widths[layer]
    step = 2 * width
    for box in [box for name, box in before if name == layer and box.overlaps(pad)]:
        if box.height() > box.width() and box.top - width // 2 >= y + step:
            return "%s ( %d %d ) ( * %d )" % (layer, x, y, y + step)
        if box.height() > box.width() and box.bottom + width // 2 <= y - step:
            return "%s ( %d %d ) ( * %d )" % (layer, x, y, y - step)
        if box.width() > box.height() and box.right - width // 2 >= x + step:
            return "%s ( %d %d ) ( %d * )" % (layer, x, y, x + step)
        if box.width() > box.height() and box.left + width // 2 <= x - step:
            return "%s ( %d %d ) ( %d * )" % (layer, x, y, x - step)
    sys.exit("wiring: no wire ran on from the via %s" % element)


def prepare(args):
    """The router's input: the nets that lost pins lose their dead branches, which go to the nets that the pins moved
    to. The touched nets' wiring on the held layers, with all of their wiring that it meets, is fixed."""
    design = Design(args.def_in, args.tech)
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    before = [shape for net in touched for element in design.elements(net)[1] for shape in design.shapes(element)]
    taken, given = {}, {}
    if args.pruned:
        taken, given = branches(design, Design(args.pruned, args.tech), touched, args.changes, args.lefs)
    for net in touched:
        header, elements = design.elements(net)
        elements = [element for element in elements if element not in taken.get(net, [])] + given.get(net, [])
        design.set_elements(net, header, elements)

    # a held via whose pad lost the wire below it keeps a short piece of that wire, and every group of wiring that
    # holds a held layer's shape is fixed: the router would take a dead branch or a lone via off
    landings = 0
    fixed = 0
    for net in touched:
        header, elements = design.elements(net)
        for element in list(elements):
            piece = landing(design, element, region(design, [other for other in elements if other != element]), before)
            if piece:
                for other in touched:
                    if other != net and touches(design, piece, region(design, design.elements(other)[1])):
                        sys.exit("wiring: the wire under %s of %s meets %s" % (element, net, other))
                elements.append(piece)
                landings += 1
        held = [element for group in components(design, elements)
                if any(is_upper(design.shapes(item)) for item in group) for element in group]
        design.set_elements(net, header, elements, held)
        fixed += len(held)
    design.write(args.def_out)

    # the held layers are blocked but for the touched nets' own wires and some room about them, so that new wires
    # keep below them
    own = {}
    for net in touched:
        for element in design.elements(net)[1]:
            for layer, box in design.shapes(element):
                own.setdefault(layer, kdb.Region()).insert(box)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design.text)
    area = kdb.Region(kdb.Box(*(int(value) for value in die.groups())))
    count = 0
    with open(args.blockages, "w") as stream:
        for layer in args.held_layers:
            for piece in (area - own.get(layer, kdb.Region()).sized(args.margin)).decompose_trapezoids_to_region().each():
                box = piece.bbox()
                stream.write("%s %d %d %d %d\n" % (layer, box.left, box.bottom, box.right, box.top))
                count += 1
    print("wiring: %d touched nets, %d give branches away, %d wires under held vias, %d elements fixed, %d blockages"
          % (len(touched), len(taken), landings, fixed, count))


def splice(args):
    """The change's DEF: the edited design with the touched nets' wiring from the router."""
    design = Design(args.def_in, args.tech)
    routed = Design(args.routed, args.tech)
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    for net in touched:
        header, _ = design.elements(net)
        _, elements = routed.elements(net)
        design.set_elements(net, header, elements)
    design.write(args.def_out)
    print("wiring: %d nets spliced" % len(touched))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--tech", required=True)
    step.add_argument("--def-in", required=True)
    step.add_argument("--touched", required=True)
    step.add_argument("--def-out", required=True)
    step.add_argument("--blockages", required=True, help="file written: layer and box of each blockage")
    step.add_argument("--held-layers", nargs="*", default=[], help="layers whose wires must stay as they are")
    step.add_argument("--margin", type=int, default=100, help="room left about the touched nets' own wires, in DBU")
    step.add_argument("--pruned", help="DEF routed with the nets that lost pins cut back by the router")
    step.add_argument("--changes", help="the edit's table, whose pin lines tell where each pin moved")
    step.add_argument("--lefs", nargs="*", default=[], help="cell LEFs, for the cells' outlines")
    step = commands.add_parser("splice")
    step.add_argument("--tech", required=True)
    step.add_argument("--def-in", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--touched", required=True)
    step.add_argument("--def-out", required=True)
    args = parser.parse_args()
    {"prepare": prepare, "splice": splice}[args.command](args)


if __name__ == "__main__":
    main()
