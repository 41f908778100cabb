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
        self.areas = {}
        for name, area in re.findall(r"^LAYER (\S+)\s.*?^\s*AREA ([\d.]+) ;.*?^END \1", open(tech).read(), re.S | re.M):
            self.areas[name] = round(float(area) * self.units * self.units)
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


def connected_cells(header, boxes):
    """The outlines of the cells on a net, or None where the net has a port."""
    connections = re.findall(r"\( (\S+) (\S+) \)", header)
    if any(inst == "PIN" for inst, pin in connections):
        return None
    return [boxes[inst.replace("\\", "")] for inst, pin in connections if inst.replace("\\", "") in boxes]


def cut_back(design, elements, cells):
    """The wiring less every lower element that the pins in the cells given and the held wiring do not need to stay
    joined, so that no piece of it is left without a pin."""
    if cells is None:
        return elements
    shapes = {element: design.shapes(element) for element in elements}

    def anchored(element):
        words = element.replace("(", " ").replace(")", " ").split()
        if words[0] != "M1" or words[-1] not in design.vias:
            return False
        point = kdb.Point(int(words[1]), int(words[2]))
        return any(box.contains(point) for box in cells)

    def meets(first, second):
        return any(name == other and (box.overlaps(shape) or box.touches(shape))
                   for name, box in shapes[first] for other, shape in shapes[second])

    adjacent = {element: {other for other in elements if other != element and meets(element, other)}
                for element in elements}
    ends = [element for element in elements if is_upper(shapes[element]) or anchored(element)]

    def pieces(kept):
        left = set(kept)
        count = 0
        for start in ends:
            if start not in left:
                continue
            count += 1
            stack = [start]
            while stack:
                element = stack.pop()
                if element in left:
                    left.discard(element)
                    stack.extend(adjacent[element] & left)
        return count

    # each lower element that the pins and the held wiring do not need goes, patches last
    kept = list(elements)
    target = pieces(kept)
    for element in [item for item in reversed(elements) if " RECT " not in item] + \
            [item for item in elements if " RECT " in item]:
        if element in ends:
            continue
        trial = [item for item in kept if item != element]
        if " RECT " in element and any(other in trial for other in adjacent[element]):
            continue
        if pieces(trial) <= target:
            kept = trial
    return kept


def branches(design, pruned, touched, changes, lefs, keep_access=False, accesses=None):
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
    accesses = [] if accesses is None else accesses
    for net in touched:
        if net not in pruned.nets or net not in design.nets:
            continue
        header, elements = design.elements(net)
        cells = connected_cells(header, boxes)
        lost_pins = {cell: targets for (cell, old), targets in moved.items() if old == net}
        if keep_access and cells is not None and len(cells) <= 1 and lost_pins:
            # a net left with its driver alone hands its whole wiring to the new net that took most of its pins, less
            # what that net's pins and the held wiring do not need, so that no held wire is left without a pin
            counts = {}
            for targets in lost_pins.values():
                for target in targets:
                    counts[target] = counts.get(target, 0) + 1
            target = sorted(counts, key=lambda name: (-counts[name], name))[0]
            heir = [boxes[cell] for cell, targets in lost_pins.items() if target in targets and cell in boxes]
            rest = cut_back(design, elements, heir)
            given.setdefault(target, []).extend(rest)
            for element in rest:
                words = element.replace("(", " ").replace(")", " ").split()
                if words[0] == "M1" and words[-1] in design.vias:
                    accesses.append(element)
            taken[net] = list(elements)
            print("wiring: %s, left with its driver, gives %d elements to %s" % (net, len(rest), target))
            continue
        if keep_access:
            after = cut_back(design, elements, cells)
            left = region(design, after)
        else:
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
                # a branch that serves pins of several new nets keeps only each pin's own via, given to the pin's
                # new net, so that the pin keeps the access that it had
                for element in group if keep_access else []:
                    words = element.replace("(", " ").replace(")", " ").split()
                    if words[0] != "M1" or words[-1] not in design.vias:
                        continue
                    point = kdb.Point(int(words[1]), int(words[2]))
                    owners = set()
                    for cell, box in boxes.items():
                        if box.contains(point) and (cell, net) in moved:
                            owners |= moved[(cell, net)]
                    if len(owners) == 1:
                        given.setdefault(owners.pop(), []).append(element)
                        accesses.append(element)
                continue
            target = targets.pop()

            # the branch is cut off where it meets the wiring that stays; a via or wire of the upper layers there
            # stays on the old net as a stub, and the cut moves on into the branch
            cut = []
            while True:
                kept = region(design, stay)
                if keep_access:
                    # a given element must also keep the layer's spacing from the held wiring that stays
                    kept = {layer: shapes.sized(design.widths.get(layer, 0)) for layer, shapes in kept.items()}
                meeting = [element for element in group if element not in cut and element not in stay
                           and touches(design, element, kept)]
                if not meeting:
                    break
                for element in meeting:
                    (stay if is_upper(design.shapes(element)) else cut).append(element)
            rest = [element for element in group if element not in cut and element not in stay]
            if keep_access:
                for element in cut:
                    words = element.replace("(", " ").replace(")", " ").split()
                    if words[0] == "M1" and words[-1] in design.vias and any(
                            box.contains(kdb.Point(int(words[1]), int(words[2]))) and target in moved.get((cell, net), ())
                            for cell, box in boxes.items()):
                        rest.append(element)
                        accesses.append(element)
            given.setdefault(target, []).extend(rest)
            print("wiring: %s gives %d elements to %s, %d cut" % (net, len(rest), target, len(cut)))
        # held wiring that goes to no new net stays on its own
        handed = {element for elements in given.values() for element in elements}
        taken[net] = [element for element in lost if element not in stay
                      and (element in handed or not is_upper(design.shapes(element)))]
    return taken, given


def dangling(design, element, elements):
    """A lower wire with one end on a held via's pad and the other end on nothing of its net."""
    shapes = design.shapes(element)
    if len(shapes) != 1 or is_upper(shapes) or " RECT " in element or element.split()[-1] in design.vias:
        return False
    layer, box = shapes[0]
    width = design.widths[layer]
    if box.height() > box.width():
        ends = [kdb.Box(box.left, box.bottom, box.right, box.bottom + width),
                kdb.Box(box.left, box.top - width, box.right, box.top)]
    else:
        ends = [kdb.Box(box.left, box.bottom, box.left + width, box.top),
                kdb.Box(box.right - width, box.bottom, box.right, box.top)]
    met = []
    for end in ends:
        touching = [other for other in elements if other != element and any(
            name == layer and (shape.overlaps(end) or shape.touches(end)) for name, shape in design.shapes(other))]
        met.append(touching)
    held = [bool(group) and all(is_upper(design.shapes(other)) for other in group) for group in met]
    return any(held) and [] in met


def layer_region(design, layer, skip):
    """Every other net's wiring on one layer."""
    found = kdb.Region()
    for net, text in design.nets.items():
        if net == skip or (" %s " % layer) not in text:
            continue
        for element in design.elements(net)[1]:
            for name, box in design.shapes(element):
                if name == layer:
                    found.insert(box)
    return found


def sign(value):
    return (value > 0) - (value < 0)


def landing(design, element, others, before, patches=(), crowd=None):
    """A short wire under a held via whose lower pad meets no other wiring of its net, along the wire that ran on from
    the pad before the edit, or the pad's own patch where no wire ran on, so that the pad keeps its layer's minimum
    area. None where the pad is met."""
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
    half = width // 2
    ways = []
    for box in [box for name, box in before if name == layer and box.overlaps(pad)]:
        if box.height() > box.width() and box.top - half >= y + step:
            ways.append((0, step))
        if box.height() > box.width() and box.bottom + half <= y - step:
            ways.append((0, -step))
        if box.width() > box.height() and box.right - half >= x + step:
            ways.append((step, 0))
        if box.width() > box.height() and box.left + half <= x - step:
            ways.append((-step, 0))
    if crowd is not None:
        # as short as the layer's minimum area allows, along the old wire where that keeps clear of other nets and
        # else any way that does: the side keeps the layer's spacing, the new end the spacing of line ends
        need = -(-design.areas[layer] // width) - max(pad.width(), pad.height())
        step = max(1, (max(pad.width(), pad.height()) + 1) // 2 + need - half)
        ways = [(dx and step * (1 if dx > 0 else -1), dy and step * (1 if dy > 0 else -1)) for dx, dy in ways]
        ways += [way for way in ((0, step), (0, -step), (step, 0), (-step, 0)) if way not in ways]
        clear = []
        for dx, dy in ways:
            wire = kdb.Box(min(x, x + dx) - half, min(y, y + dy) - half, max(x, x + dx) + half, max(y, y + dy) + half)
            side, ahead = (width - 1, 0) if dy else (0, width - 1)
            reach = kdb.Box(min(x + dx, x + dx + 30 * sign(dx)), min(y + dy, y + dy + 30 * sign(dy)),
                            max(x + dx, x + dx + 30 * sign(dx)), max(y + dy, y + dy + 30 * sign(dy)))
            zone = kdb.Region(wire.enlarged(side, ahead)) + kdb.Region(reach.enlarged(width - 1, width - 1))
            if crowd(layer).interacting(zone).is_empty():
                clear.append((dx, dy))
        ways = clear
    for dx, dy in ways[:1]:
        if dx:
            return ["%s ( %d %d ) ( %d * )" % (layer, x, y, x + dx)]
        return ["%s ( %d %d ) ( * %d )" % (layer, x, y, y + dy)]
    kept = [patch for patch in patches if patch != element and all(name == layer for name, box in design.shapes(patch))
            and any(box.overlaps(pad) or box.touches(pad) for name, box in design.shapes(patch))]
    if kept:
        return kept
    sys.exit("wiring: no wire ran on from the via %s" % element)


def prepare(args):
    """The router's input: the nets that lost pins lose their dead branches, which go to the nets that the pins moved
    to. The touched nets' wiring on the held layers, with all of their wiring that it meets, is fixed."""
    design = Design(args.def_in, args.tech)
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    before = [shape for net in touched for element in design.elements(net)[1] for shape in design.shapes(element)]
    original = {net: design.elements(net)[1] for net in touched}
    crowds = {}
    taken, given = {}, {}
    accesses = []
    if args.pruned:
        taken, given = branches(design, Design(args.pruned, args.tech), touched, args.changes, args.lefs,
                                args.keep_access, accesses)
    for net in touched:
        header, elements = design.elements(net)
        elements = [element for element in elements if element not in taken.get(net, [])] + given.get(net, [])
        design.set_elements(net, header, elements)

    # a lower wire that runs from a held via's pad to nothing is a dead end left by the cut, and goes
    if args.keep_access:
        for net in touched:
            header, elements = design.elements(net)
            dead = [element for element in elements if dangling(design, element, elements)]
            if dead:
                design.set_elements(net, header, [element for element in elements if element not in dead])
                print("wiring: %s loses %d dead-end wires under held vias" % (net, len(dead)))

    # a held via whose pad lost the wire below it keeps a short piece of that wire, and every group of wiring that
    # holds a held layer's shape is fixed: the router would take a dead branch or a lone via off
    landings = 0
    fixed = 0
    for net in touched:
        header, elements = design.elements(net)
        for element in list(elements):
            crowd = None
            if args.keep_access:
                own = region(design, elements)
                crowd = lambda layer, own=own: crowds.setdefault(layer, layer_region(design, layer, None)) - \
                    own.get(layer, kdb.Region())
            pieces = landing(design, element, region(design, [other for other in elements if other != element]), before,
                             original.get(net, []), crowd)
            for piece in pieces or []:
                for other in touched:
                    if other != net and touches(design, piece, region(design, design.elements(other)[1])):
                        sys.exit("wiring: the wire under %s of %s meets %s" % (element, net, other))
                if piece not in elements:
                    elements.append(piece)
            landings += bool(pieces)
        if args.keep_access:
            # only the held layers' own wiring and the kept vias are fixed, so that the router can move the lower
            # wiring of a net that still runs over a moved pin
            held = [element for element in elements if is_upper(design.shapes(element)) or element in accesses]
        else:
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
    step.add_argument("--keep-access", action="store_true",
                      help="a moved pin keeps its via, and only the held layers' wiring and those vias are fixed")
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
