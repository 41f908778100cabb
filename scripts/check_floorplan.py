import fnmatch
import os
import re
import sys

import odb

import spare_check

UTILIZATION = 54.0
ASPECT_MAX = 2.0
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
SCAN_CHAINS = 2
PIN_LAYER = "M4"
SUPPLY_NETS = ("VDD", "VSS")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7")

# a speed grade drops into release 1.0's die with its core given as rows and sites
GRADE_DIE_UM = (59.508, 113.400)
GRADE_UTILIZATION_MAX = 60.0

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


# a grade's folder of settings is read as the flow reads it, each file after the stage's own file of the same name
def read_settings(folder, grade):
    paths = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".env"):
            continue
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
    odb.read_lef(db, lefs[0])
    for lef in lefs[1:]:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        sys.exit(f"cannot read {def_file}")
    return db, chip.getBlock()


def on_tracks(value, grid):
    origin, count, step = grid
    return value >= origin and (value - origin) % step == 0 and (value - origin) // step < count


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pin_box(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def utilization(block, core):
    area = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        size = master.getWidth() * master.getHeight()
        area += size
        macros += size if master.isBlock() else 0
    return 100.0 * area / (core.dx() * core.dy()), macros


def route_overflow(log):
    found = None
    report = False
    for line in open(log, errors="replace"):
        if "Final congestion report" in line:
            report = True
            continue
        if report and line.startswith("Total"):
            match = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            found = int(match.group(3)) if match else None
            report = False
    return found


def grade_outline(block, settings, dbu, def_file, route_log):
    die = block.getDieArea()
    core = block.getCoreArea()
    # rows beside the macros are cut short, so the core is counted in row heights and site widths
    rows = list(block.getRows())
    site = rows[0].getSite() if rows else None
    heights = len({row.getOrigin()[1] for row in rows})
    sites = core.dx() / site.getWidth() if site else 0
    planned_rows, planned_sites = int(settings["CORE_ROWS"]), int(settings["CORE_SITES"])
    check(site is not None and heights == planned_rows and core.dy() == planned_rows * site.getHeight()
          and sites == planned_sites,
          f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, {heights} rows of {sites:g} sites "
          f"(setting CORE_ROWS {planned_rows}, CORE_SITES {planned_sites})")
    wanted = tuple(round(size * dbu) for size in GRADE_DIE_UM)
    check((die.dx(), die.dy()) == wanted,
          f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um (release 1.0's {GRADE_DIE_UM[0]:.3f} x {GRADE_DIE_UM[1]:.3f})")

    used, macros = utilization(block, core)
    check(used <= GRADE_UTILIZATION_MAX,
          f"utilization {used:.1f}% with {macros / dbu / dbu:.1f} um2 of macros, measured in the fixed core "
          f"(at most {GRADE_UTILIZATION_MAX:.0f}% at placement)")

    # the overflow comes from the last final congestion report in the global-route log; the stage's database must
    # exist and the log be no older than this placement, so that a stage that stopped or an old run is never read
    database = os.path.join(os.path.dirname(def_file), "5_1_grt.odb")
    if not os.path.isfile(route_log):
        problem = "no log"
    elif not os.path.isfile(database):
        problem = f"no {database}"
    elif os.path.getmtime(route_log) < os.path.getmtime(def_file):
        problem = "the log is older than the placement"
    else:
        overflow = route_overflow(route_log)
        problem = "no final congestion report" if overflow is None else ""
    if problem:
        check(False, f"global-route overflow read from {route_log} ({problem})")
    else:
        check(overflow == 0, f"global-route overflow {overflow} (none allowed), from {route_log}")


def outline(block, settings, dbu, grade, def_file, route_log):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = core.dx(), core.dy()
    ratio = max(width, height) / min(width, height)
    check(die.xMin() == 0 and die.yMin() == 0, "die starts at the origin")
    check(ratio <= ASPECT_MAX, f"core {width / dbu:.2f} x {height / dbu:.2f} um, aspect ratio {ratio:.2f} (at most {ASPECT_MAX})")
    if grade:
        grade_outline(block, settings, dbu, def_file, route_log)
        return
    check(float(settings["CORE_ASPECT_RATIO"]) <= ASPECT_MAX,
          f"setting CORE_ASPECT_RATIO {settings['CORE_ASPECT_RATIO']} (at most {ASPECT_MAX})")
    check(float(settings["CORE_UTILIZATION"]) == UTILIZATION,
          f"setting CORE_UTILIZATION {settings['CORE_UTILIZATION']} (the specification's {UTILIZATION:.0f})")

    used, macros = utilization(block, core)
    growth = float(settings["TREE_GROWTH"]) + float(settings["REPAIR_GROWTH"])
    low = UTILIZATION - growth - 2.0
    check(low <= used <= UTILIZATION + 0.5,
          f"utilization {used:.1f}% with {macros / dbu / dbu:.1f} um2 of macros "
          f"(planned {UTILIZATION:.0f}% once the tree and repairs are in, so {low:.1f} to {UTILIZATION + 0.5:.1f} at placement)")


def macros(block, settings, dbu):
    core = block.getCoreArea()
    halo_x = round(float(settings["MACRO_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_HALO_Y"]) * dbu)
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(found) == 3, f"{len(found)} macros (3 fakeram7_64x28)")
    tracks = {grid.getTechLayer().getName(): grid.getGridPatternY(0) for grid in block.getTrackGrids()
              if grid.getNumGridPatternsY()}
    boxes = []
    for inst in found:
        name = inst.getName()
        box = inst.getBBox()
        boxes.append((name, box))
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER", "PLACED")
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        check(placed and inside, f"{name} placed inside the core ({inst.getPlacementStatus()})")
        check(inst.getOrient() in ("R0", "MY", "MX", "R180"), f"{name} orientation {inst.getOrient()}")

        signal = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        west = sum(1 for iterm in signal if iterm.getBBox().xMin() == box.xMin())
        east = sum(1 for iterm in signal if iterm.getBBox().xMax() == box.xMax())
        room_west, room_east = box.xMin() - core.xMin(), core.xMax() - box.xMax()
        if east == len(signal):
            side, facing = "east", room_east > room_west
        elif west == len(signal):
            side, facing = "west", room_west > room_east
        else:
            side, facing = "several", False
        check(facing, f"{name} pins on its {side} edge, facing the logic")
        pin_y = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2 for iterm in signal]
        check(all(on_tracks(y, tracks[PIN_LAYER]) for y in pin_y), f"{name} pins on the {PIN_LAYER} tracks")

        keepout = odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        intruders = [other.getName() for other in block.getInsts() if not other.getMaster().isBlock()
                     and other.getBBox().xMax() > keepout.xMin() and other.getBBox().xMin() < keepout.xMax()
                     and other.getBBox().yMax() > keepout.yMin() and other.getBBox().yMin() < keepout.yMax()]
        check(not intruders, f"{name} keep-out of {halo_x / dbu} x {halo_y / dbu} um clear of cells {intruders[:3]}")
        soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()
                and blockage.getBBox().yMin() <= box.yMin() and blockage.getBBox().yMax() >= box.yMax()
                and min(abs(blockage.getBBox().xMin() - box.xMax()), abs(blockage.getBBox().xMax() - box.xMin())) <= halo_x]
        check(len(soft) == 1, f"{name} has room for hold buffers in front of its pins")
    for index, (name, box) in enumerate(boxes):
        for other, second in boxes[index + 1:]:
            apart = (box.xMax() <= second.xMin() or second.xMax() <= box.xMin()
                     or box.yMax() <= second.yMin() or second.yMax() <= box.yMin())
            check(apart, f"{name} and {other} do not overlap")


def pins(block, settings, dbu):
    die = block.getDieArea()
    tracks = {grid.getTechLayer().getName(): grid.getGridPatternY(0) for grid in block.getTrackGrids()
              if grid.getNumGridPatternsY()}
    height = die.yMax()
    origin, count, step = tracks[PIN_LAYER]
    check((height - 2 * origin) % step == 0 and height % 2 == 0,
          f"die height {height / dbu} um mirrors the {PIN_LAYER} tracks onto themselves")

    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_box(bterm)
        if not boxes:
            check(False, f"pin {bterm.getName()} is placed")
            continue
        box = boxes[0]
        placed[bterm.getName()] = (box.getTechLayer().getName(), box.xMin(), box.xMax(),
                                   (box.yMin() + box.yMax()) // 2)
    east = [name for name, (layer, low, high, y) in placed.items() if high == die.xMax()]
    check(len(east) == len(placed), f"{len(east)} of {len(placed)} signal pins on the east edge")
    check(all(layer == PIN_LAYER for layer, *_ in placed.values()), f"signal pins on {PIN_LAYER}")
    mirrored = [name for name, (layer, low, high, y) in placed.items()
                if not (on_tracks(y, tracks[layer]) and on_tracks(height - y, tracks[layer]))]
    check(not mirrored, f"signal pins on the tracks, upright and mirrored {mirrored[:3]}")

    clock = settings["CLOCK_PORT"]
    clock_y = placed[clock][3]
    check(clock_y * 2 == height, f"{clock} at {clock_y / dbu} um, the edge's midpoint {height / 2 / dbu} um")

    patterns = settings["PIN_DATA_PORTS"].split()
    data = sorted((y, name) for name, (_, _, _, y) in placed.items() if matches(name, patterns))
    test = sorted((y, name) for name, (_, _, _, y) in placed.items() if name != clock and not matches(name, patterns))
    check(data and data[-1][0] < clock_y, f"{len(data)} pixel, state and configuration pins south of the clock pin")
    check(test and test[0][0] > clock_y, f"{len(test)} reset and scan pins north of the clock pin")
    order = [name for _, name in data]
    for pattern in patterns:
        where = [index for index, name in enumerate(order) if matches(name, [pattern])]
        check(where and where[-1] - where[0] + 1 == len(where), f"pins {pattern} grouped ({len(where)})")


def supply(block, tech):
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = [bterm.getName() for bterm in block.getBTerms() for box in pin_box(bterm)
            if box.getTechLayer().getRoutingLevel() > top]
    check(not high, f"no pin above {TOP_LAYER} {high[:3]}")
    die = block.getDieArea()
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            check(False, f"supply net {name} exists")
            continue
        layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                  if box.getTechLayer() is not None}
        levels = [tech.findLayer(layer).getRoutingLevel() for layer in layers]
        check(levels and max(levels) <= top and min(levels) >= 1, f"{name} grid on {sorted(layers)}")
        boxes = [box for bterm in net.getBTerms() for box in pin_box(bterm)]
        check(boxes and all(box.getTechLayer().getName() == SUPPLY_PIN_LAYER for box in boxes),
              f"{name} has {len(boxes)} pins, all on {SUPPLY_PIN_LAYER} straps")
    spans = sorted((box.yMin(), box.yMax()) for name in SUPPLY_NETS for bterm in block.findNet(name).getBTerms()
                   for box in pin_box(bterm))
    mirrored = sorted((die.yMax() - high, die.yMax() - low) for low, high in spans)
    check(spans == mirrored, "supply pins mirror onto supply pins")

    open_pins = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
                 for iterm in inst.getITerms()
                 if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    check(not open_pins, f"every supply pin connected {open_pins[:3]}")
    taps = sum(1 for inst in block.getInsts() if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP_PRE"))
    check(taps > 0, f"{taps} tap and end cells")


def scan(block, settings):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^(DFF|SDFL|DHL|DLL)", inst.getMaster().getName())]
    check(not plain, f"{len(flops)} scan flops, no plain flops left {plain[:3]}")

    def reached(net, pin):
        found, inversions, seen = [], {}, set()
        todo = [(net, 0)]
        while todo:
            current, inverted = todo.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.append(("port", bterm.getName()))
                    inversions[bterm.getName()] = inverted
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == pin and inst.getName() in flops:
                    found.append(("flop", inst.getName()))
                    inversions[inst.getName()] = inverted
                elif PASS_THROUGH.match(master):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            todo.append((output.getNet(), inverted + master.startswith("INV")))
        return found, inversions

    chained = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        head = block.findBTerm(f"{settings['SCAN_IN_PORT']}[{chain}]")
        tail = f"{settings['SCAN_OUT_PORT']}[{chain}]"
        if head is None or head.getNet() is None:
            check(False, f"chain {chain} starts at a scan input")
            continue
        net = head.getNet()
        length, inversions, broken = 0, 0, ""
        while True:
            found, inverted = reached(net, "SI")
            flops_found = [name for kind, name in found if kind == "flop"]
            if [name for kind, name in found if kind == "port"] == [tail] and not flops_found:
                inversions += inverted[tail]
                break
            if len(flops_found) != 1 or flops_found[0] in chained:
                broken = f"after {length} flops the chain reaches {found[:3]}"
                break
            name = flops_found[0]
            chained.add(name)
            length += 1
            inversions += inverted[name] + 1
            net = block.findInst(name).findITerm("QN").getNet()
            if net is None:
                broken = f"{name} drives nothing"
                break
        check(not broken, f"chain {chain}: {settings['SCAN_IN_PORT']}[{chain}] to {tail}, {length} flops, "
              f"{'inverting' if inversions % 2 else 'not inverting'} {broken}")
        lengths.append(length)
    check(settings["SCAN_CHAINS"] == str(SCAN_CHAINS), f"setting SCAN_CHAINS {settings['SCAN_CHAINS']} ({SCAN_CHAINS})")
    check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops stitched")
    check(lengths and max(lengths) - min(lengths) <= 1, f"chains balanced {lengths}")

    enable = block.findBTerm(settings["SCAN_ENABLE_PORT"]).getNet()
    fanout = int(settings["MAX_FANOUT"])
    loads, widest, todo, seen = 0, 0, [enable], set()
    while todo:
        net = todo.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        inputs = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        widest = max(widest, len(inputs))
        for iterm in inputs:
            master = iterm.getInst().getMaster().getName()
            if PASS_THROUGH.match(master):
                todo += [out.getNet() for out in iterm.getInst().getITerms()
                         if out.isOutputSignal() and out.getNet() is not None]
            elif iterm.getMTerm().getName() == "SE":
                loads += 1
    check(loads >= len(flops), f"{settings['SCAN_ENABLE_PORT']} reaches {loads} scan enables")
    check(widest <= fanout, f"{settings['SCAN_ENABLE_PORT']} buffer tree, widest net {widest} loads (at most {fanout})")


def options(arguments):
    values = {"--grade": "", "--route-log": ""}
    rest = []
    while arguments:
        word = arguments.pop(0)
        if word in values and arguments:
            values[word] = arguments.pop(0)
        else:
            rest.append(word)
    return values["--grade"], values["--route-log"], rest


def main():
    grade, route_log, arguments = options(sys.argv[1:])
    spares, arguments = spare_check.options(arguments)
    if len(arguments) < 3:
        sys.exit("usage: check_floorplan.py [--grade NAME [--route-log LOG]] [--spares-only] [--spares-used] "
                 "[--spare-table FILE] DEF SETTINGS_DIR TECH_LEF [LEF...]")
    def_file, folder, lefs = arguments[0], arguments[1], arguments[2:]
    grade_folder = [os.path.join(folder, f"grade_{grade}")] if grade else []
    missing = [path for path in [def_file, folder] + grade_folder + lefs if not os.path.exists(path)]
    if missing:
        print("FAIL  missing input: " + " ".join(missing))
        sys.exit(1)
    route_log = route_log or os.path.join(os.path.dirname(def_file), "logs", "5_1_grt.log")

    settings = read_settings(folder, grade)
    if spares["only"]:
        spare_check.alone(lambda: load(def_file, lefs)[1], settings, folder, check, spares)
        print(f"{len(failures)} failed" if failures else "spare targets met")
        sys.exit(1 if failures else 0)

    needed = ["CORE_UTILIZATION", "CORE_ASPECT_RATIO", "TREE_GROWTH", "REPAIR_GROWTH", "MACRO_HALO_X", "MACRO_HALO_Y",
              "CLOCK_PORT", "PIN_DATA_PORTS", "MAX_ROUTING_LAYER", "SUPPLY_PIN_LAYER", "SCAN_CHAINS", "SCAN_IN_PORT",
              "SCAN_OUT_PORT", "SCAN_ENABLE_PORT", "MAX_FANOUT"] + (["CORE_ROWS", "CORE_SITES"] if grade else [])
    absent = [name for name in needed if name not in settings]
    if absent:
        print("FAIL  missing settings: " + " ".join(absent))
        sys.exit(1)
    check(settings["MAX_ROUTING_LAYER"] == TOP_LAYER, f"setting MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']} ({TOP_LAYER})")
    check(settings["SUPPLY_PIN_LAYER"] == SUPPLY_PIN_LAYER,
          f"setting SUPPLY_PIN_LAYER {settings['SUPPLY_PIN_LAYER']} ({SUPPLY_PIN_LAYER})")

    db, block = load(def_file, lefs)
    dbu = block.getDbUnitsPerMicron()
    outline(block, settings, dbu, grade, def_file, route_log)
    macros(block, settings, dbu)
    pins(block, settings, dbu)
    supply(block, db.getTech())
    scan(block, settings)
    spare_check.run(block, settings, check, spares)

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    sys.exit(1 if failures else 0)


main()
