import os
import re
import sys

import odb

import spare_check

ASPECT_MAX = 1.2
CHANNEL_MAX_UM = 12.0
REACH_MAX_UM = 300.0
LANE_ORIENTATIONS = {0: ("R0", "north", "west"), 1: ("MY", "north", "east"),
                     2: ("MX", "south", "west"), 3: ("R180", "south", "east")}
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = ("M8", "M9")
CLOCK_CORNER_UM = 12.0
SYMMETRY_UM = 0.1
SUPPLY_NETS = ("VDD", "VSS")

# a speed grade drops into release 1.0's die
GRADE_DIE_UM = (246.78, 249.624)

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


# a grade's folder of settings is read as the flow reads it, each file after the stage's own file of the same name
def read_settings(folder, grade):
    paths = []
    for name in sorted(os.listdir(folder)):
        if name.endswith(".env"):
            paths.append(os.path.join(folder, name))
            if grade and os.path.isfile(os.path.join(folder, f"grade_{grade}", name)):
                paths.append(os.path.join(folder, f"grade_{grade}", name))
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^(\w+)=(.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("'\"")
    return settings


def load(def_file, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        sys.exit(f"cannot read {def_file}")
    return db, chip.getBlock()


def index_of(name, pattern):
    match = re.search(pattern, name)
    return int(match.group(1)) if match else None


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def bounds(iterms):
    boxes = [iterm.getBBox() for iterm in iterms]
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def pin_edge(inst):
    box = inst.getBBox()
    pins = signal_pins(inst)
    for side, at in (("west", lambda b: b.xMin() == box.xMin()), ("east", lambda b: b.xMax() == box.xMax())):
        if pins and all(at(iterm.getBBox()) for iterm in pins):
            return side
    return "several"


def outline(block, dbu, grade):
    die = block.getDieArea()
    ratio = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    check(ratio <= ASPECT_MAX, f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, ratio {ratio:.3f} "
          f"(at most {ASPECT_MAX})")
    if grade:
        wanted = tuple(round(size * dbu) for size in GRADE_DIE_UM)
        check(die.xMin() == 0 and die.yMin() == 0 and (die.dx(), die.dy()) == wanted,
              f"die from the origin, {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um "
              f"(release 1.0's {GRADE_DIE_UM[0]:.3f} x {GRADE_DIE_UM[1]:.3f})")


def lanes(block, settings, dbu):
    die = block.getDieArea()
    centre_x, centre_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
    found = {index_of(inst.getName(), r"(\d+)$"): inst for inst in block.getInsts()
             if inst.getMaster().getName() == settings["LANE_MASTER"]}
    check(sorted(found) == [0, 1, 2, 3], f"lanes {sorted(found)} (u_lane0 to u_lane3)")
    clocks = {}
    for index, inst in sorted(found.items()):
        if index not in LANE_ORIENTATIONS:
            continue
        orientation, row, side = LANE_ORIENTATIONS[index]
        box = inst.getBBox()
        at_row = "north" if (box.yMin() + box.yMax()) / 2 > centre_y else "south"
        at_side = "west" if (box.xMin() + box.xMax()) / 2 < centre_x else "east"
        check(inst.getOrient() == orientation and (at_row, at_side) == (row, side),
              f"{inst.getName()} {inst.getOrient()} in the {at_row}-{at_side} corner ({orientation}, {row}-{side})")
        inner = "east" if side == "west" else "west"
        check(pin_edge(inst) == inner, f"{inst.getName()} pins on its {pin_edge(inst)} edge, facing the column")
        clock = inst.findITerm(settings["CLOCK_PORT"]).getBBox()
        clocks[index] = ((clock.xMin() + clock.xMax()) / 2, (clock.yMin() + clock.yMax()) / 2)
        middle = (box.yMin() + box.yMax()) / 2
        check(abs(clocks[index][1] - middle) <= SYMMETRY_UM * dbu,
              f"{inst.getName()} clock pin at the midpoint of its inner edge")
        state = bounds([iterm for iterm in signal_pins(inst) if re.match(r"^(rd|wr)_", iterm.getMTerm().getName())])
        towards = state[1] < middle if row == "north" else state[3] > middle
        check(towards, f"{inst.getName()} state pins at the end nearest the mid-line")
    if len(clocks) == 4:
        asymmetry = max(abs(clocks[a][0] + clocks[b][0] - 2 * centre_x) + abs(clocks[a][1] + clocks[b][1] - 2 * centre_y)
                        for a, b in ((0, 3), (1, 2)))
        check(asymmetry <= SYMMETRY_UM * dbu,
              f"lane clock pins symmetric about the die centre (off by {asymmetry / dbu:.3f} um)")
        for upper, lower in ((0, 2), (1, 3)):
            gap = found[upper].getBBox().yMin() - found[lower].getBBox().yMax()
            check(0 < gap <= CHANNEL_MAX_UM * dbu,
                  f"channel between u_lane{upper} and u_lane{lower} {gap / dbu:.3f} um (at most {CHANNEL_MAX_UM})")
    return found


def banks(block, settings, dbu, lane_insts):
    die = block.getDieArea()
    centre_y = (die.yMin() + die.yMax()) / 2
    found = {index_of(inst.getName(), r"g_bank\\?\[(\d+)\\?\]"): inst for inst in block.getInsts()
             if inst.getMaster().getName() == settings["BANK_MASTER"]}
    check(sorted(found) == list(range(8)), f"banks {sorted(found)} (0 to 7)")
    if sorted(found) != list(range(8)):
        return
    for index, inst in sorted(found.items()):
        row = "north" if index < 4 else "south"
        at_row = "north" if inst.getBBox().yMin() > centre_y else "south"
        check(at_row == row and inst.getBBox().getDY() > inst.getBBox().getDX(),
              f"bank {index} upright in the {at_row} row ({row})")
    for west in range(0, 8, 2):
        left, right = found[west], found[west + 1]
        gap = right.getBBox().xMin() - left.getBBox().xMax()
        paired = (left.getOrient(), right.getOrient()) == ("MY", "R0")
        facing = (pin_edge(left), pin_edge(right)) == ("east", "west")
        check(paired and facing and left.getBBox().yMin() == right.getBBox().yMin(),
              f"banks {west} and {west + 1}: {left.getOrient()} and {right.getOrient()}, "
              f"pins on the {pin_edge(left)} and {pin_edge(right)} edges")
        check(0 < gap <= CHANNEL_MAX_UM * dbu,
              f"channel of banks {west} and {west + 1} {gap / dbu:.3f} um (at most {CHANNEL_MAX_UM})")

    worst = 0
    for lane in lane_insts.values():
        lx0, ly0, lx1, ly1 = bounds([iterm for iterm in signal_pins(lane)
                                     if re.match(r"^(rd|wr)_", iterm.getMTerm().getName())])
        for bank in found.values():
            bx0, by0, bx1, by1 = bounds(signal_pins(bank))
            worst = max(worst, max(lx1 - bx0, bx1 - lx0) + max(ly1 - by0, by1 - ly0))
    check(worst <= REACH_MAX_UM * dbu, f"farthest lane-to-bank route {worst / dbu:.1f} um (at most {REACH_MAX_UM:.0f})")


def pins(block, settings, tech, dbu):
    die = block.getDieArea()
    top = tech.findLayer(SIGNAL_TOP).getRoutingLevel()
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            check(False, f"pin {bterm.getName()} is placed")
            continue
        box = boxes[0]
        side = {die.xMin(): "west", die.xMax(): "east"}.get(box.xMin() if box.xMin() == die.xMin() else box.xMax())
        if side is None:
            side = "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside"
        placed[bterm.getName()] = (side, box, box.getTechLayer())
    high = [name for name, (_, _, layer) in placed.items() if layer.getRoutingLevel() > top]
    check(not high, f"signal pins on {SIGNAL_TOP} or below {high[:3]}")

    lane_insts = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["LANE_MASTER"]]
    columns = (max(inst.getBBox().xMax() for inst in lane_insts if inst.getBBox().xMin() < die.dx() / 2),
               min(inst.getBBox().xMin() for inst in lane_insts if inst.getBBox().xMin() > die.dx() / 2))
    channel = (max(inst.getBBox().yMax() for inst in lane_insts if inst.getBBox().yMin() < die.dy() / 2),
               min(inst.getBBox().yMin() for inst in lane_insts if inst.getBBox().yMin() > die.dy() / 2))
    for key, side in (("PINS_WEST", "west"), ("PINS_EAST", "east"), ("PINS_NORTH", "north"), ("PINS_SOUTH", "south")):
        names = [name for name in placed if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name)
                                                for pattern in settings[key].split())]
        wrong = [name for name in names if placed[name][0] != side]
        if side in ("west", "east"):
            wrong += [name for name in names if not channel[0] <= placed[name][1].yMin() <= channel[1]]
            where = "in the lane channel"
        elif side == "north":
            wrong += [name for name in names if not columns[0] <= placed[name][1].xMin() <= columns[1]]
            where = "over the column"
        else:
            wrong += [name for name in names if placed[name][1].xMax() > die.dx() / 2]
            where = "in the west half"
        check(names and not wrong, f"{len(names)} pins {settings[key]} on the {side} edge {where} {wrong[:3]}")

    clock = settings["CLOCK_PORT"]
    if clock not in placed:
        check(False, f"clock pin {clock} is placed")
        return
    side, box, _ = placed[clock]
    corner = box.xMin() - die.xMin() + box.yMin() - die.yMin()
    check(side in ("south", "west") and corner <= CLOCK_CORNER_UM * dbu,
          f"{clock} on the {side} edge, {corner / dbu:.2f} um from the south-west corner (at most {CLOCK_CORNER_UM})")


def layers(block, settings, tech, def_file):
    top = tech.findLayer(SIGNAL_TOP).getRoutingLevel()
    check(settings["MAX_ROUTING_LAYER"] == SIGNAL_TOP and settings["MIN_ROUTING_LAYER"] in ("M1", "M2"),
          f"signal routing {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} (within M1 to {SIGNAL_TOP})")
    high = set()
    inside = False
    net = None
    for line in open(def_file):
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
        elif words[:2] == ["END", "NETS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            net = words[1]
        elif inside and net and ("ROUTED" in words or "NEW" in words):
            layer = tech.findLayer(words[words.index("ROUTED" if "ROUTED" in words else "NEW") + 1])
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net)
    check(not high, f"no signal wire above {SIGNAL_TOP} {sorted(high)[:3]}")
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            check(False, f"supply net {name} exists")
            continue
        used = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                if box.getTechLayer() is not None}
        check(all(layer in used for layer in SUPPLY_LAYERS), f"{name} mesh on {' and '.join(SUPPLY_LAYERS)} "
              f"(layers {sorted(used)})")
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins()
                      for box in pin.getBoxes()}
        check(pin_layers and pin_layers <= set(SUPPLY_LAYERS),
              f"{name} pins on {sorted(pin_layers)} (within {' and '.join(SUPPLY_LAYERS)})")


def main():
    spares, arguments = spare_check.options(sys.argv[1:])
    grade = ""
    if arguments[:1] == ["--grade"] and len(arguments) > 1:
        grade, arguments = arguments[1], arguments[2:]
    if len(arguments) < 3:
        sys.exit("usage: check_top_floorplan.py [--grade NAME] [--spares-only] [--spares-used] [--spare-table FILE] "
                 "DEF SETTINGS_DIR TECH_LEF [LEF...]")
    def_file, folder, lefs = arguments[0], arguments[1], arguments[2:]
    grade_folder = [os.path.join(folder, f"grade_{grade}")] if grade else []
    missing = [path for path in [def_file, folder] + grade_folder + lefs if not os.path.exists(path)]
    if missing:
        print("FAIL  missing input: " + " ".join(missing))
        sys.exit(1)
    settings = read_settings(folder, grade)
    if spares["only"]:
        spare_check.alone(lambda: load(def_file, lefs)[1], settings, folder, check, spares)
        print(f"{len(failures)} failed" if failures else "spare targets met")
        sys.exit(1 if failures else 0)

    needed = ["LANE_MASTER", "BANK_MASTER", "CLOCK_PORT", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
              "PINS_WEST", "PINS_EAST", "PINS_NORTH", "PINS_SOUTH"]
    absent = [name for name in needed if name not in settings]
    if absent:
        print("FAIL  missing settings: " + " ".join(absent))
        sys.exit(1)

    db, block = load(def_file, lefs)
    dbu = block.getDbUnitsPerMicron()
    outline(block, dbu, grade)
    lane_insts = lanes(block, settings, dbu)
    banks(block, settings, dbu, lane_insts)
    pins(block, settings, db.getTech(), dbu)
    layers(block, settings, db.getTech(), def_file)
    spare_check.run(block, settings, check, spares)

    print(f"{len(failures)} failed" if failures else "top floorplan targets met")
    sys.exit(1 if failures else 0)


main()
