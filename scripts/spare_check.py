import math
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

SETTINGS = ["SPARE_PREFIX", "SPARE_CELLS", "SPARE_SUFFIX", "SPARE_TIE", "SPARE_TIE_FANOUT", "SPARE_MACRO_HALO",
            "SPARE_ISLANDS_MIN", "SPARE_SHARE_RANGE", "SPARE_REACH_UM", "SCAN_ENABLE_PORT"]
NOT_LOGIC = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
CLOCK_PIN, ENABLE_PIN, SCAN_IN_PIN, SCAN_OUT_PIN = "CLK", "SE", "SI", "QN"
WIRED_PINS = (CLOCK_PIN, ENABLE_PIN, SCAN_IN_PIN)
BUFFERS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
CLOCK_CELLS = re.compile(r"^(BUF|INV|HB|ICG)\w*_ASAP7")


def planned(settings):
    return "SPARE_CELLS" in settings


def options(arguments):
    chosen = {"used": False, "only": False, "table": ""}
    rest = []
    while arguments:
        word = arguments.pop(0)
        if word == "--spares-used":
            chosen["used"] = True
        elif word == "--spares-only":
            chosen["only"] = True
        elif word == "--spare-table" and arguments:
            chosen["table"] = arguments.pop(0)
        else:
            rest.append(word)
    return chosen, rest


def kind_of(cell):
    match = re.match(r"^([A-Z]+[0-9]*)x", cell)
    return match.group(1).lower() if match else cell.lower()


def standard_cell(inst):
    kind = inst.getMaster().getType()
    return kind.startswith("CORE") and kind not in NOT_LOGIC and inst.isPlaced()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def tied_pins(master):
    return [mterm.getName() for mterm in master.getMTerms()
            if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")
            and mterm.getName() not in WIRED_PINS]


def driven(net):
    return net is not None and (any(iterm.isOutputSignal() for iterm in net.getITerms())
                                or any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()))


def loaded(net, own):
    return net is not None and (any(iterm.isInputSignal() for iterm in net.getITerms() if iterm.getInst() != own)
                                or any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()))


# nets fed from a port through buffers (and, for the clock, through clock gates)
def fanout_nets(block, port, cells):
    bterm = block.findBTerm(port)
    todo = [bterm.getNet()] if bterm is not None and bterm.getNet() is not None else []
    seen = set()
    while todo:
        net = todo.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and cells.match(iterm.getInst().getMaster().getName()):
                todo += [out.getNet() for out in iterm.getInst().getITerms()
                         if out.isOutputSignal() and out.getNet() is not None]
    return seen


class Plan:
    def __init__(self, block, settings):
        self.prefix = settings["SPARE_PREFIX"]
        self.suffix = settings["SPARE_SUFFIX"]
        self.mix = settings["SPARE_CELLS"].split()
        self.tie = settings["SPARE_TIE"]
        self.fanout = int(settings["SPARE_TIE_FANOUT"])
        self.islands_min = int(settings["SPARE_ISLANDS_MIN"])
        self.share_range = [float(value) for value in settings["SPARE_SHARE_RANGE"].split()]
        self.reach_um = float(settings["SPARE_REACH_UM"])
        self.halo_um = float(settings["SPARE_MACRO_HALO"])
        self.clock_port = settings.get("SPARE_CLOCK_PORT", settings.get("CLOCK_PORT", ""))
        self.enable_port = settings["SCAN_ENABLE_PORT"]
        self.name = re.compile(rf"^{re.escape(self.prefix)}i(\d{{2,}})_([a-z]+[0-9]*)_(\d+)$")

        database = block.getDataBase()
        self.members = {}
        self.kinds = []
        inputs = 0
        for cell in self.mix:
            kind = kind_of(cell)
            number = sum(1 for member in self.members if member.startswith(kind + "_"))
            self.members[f"{kind}_{number}"] = cell + self.suffix
            if kind not in self.kinds:
                self.kinds.append(kind)
            master = database.findMaster(cell + self.suffix)
            inputs += len(tied_pins(master)) if master is not None else 0
        self.ties = math.ceil(inputs / self.fanout)
        for number in range(self.ties):
            self.members[f"tie_{number}"] = self.tie


def islands(block, plan, check):
    spares = [inst for inst in block.getInsts() if inst.getName().startswith(plan.prefix)]
    found = defaultdict(dict)
    strays = []
    for inst in spares:
        match = plan.name.match(inst.getName())
        if match:
            found[match.group(1)][f"{match.group(2)}_{match.group(3)}"] = inst
        else:
            strays.append(inst.getName())
    check(not strays, f"spare names {plan.prefix}iNN_<kind>_<n> ({len(spares)} cells) {strays[:3]}")

    wrong = []
    for island, cells in sorted(found.items()):
        masters = {member: inst.getMaster().getName() for member, inst in cells.items()}
        if masters != plan.members:
            missing = sorted(set(plan.members) - set(masters))
            extra = sorted(member for member in masters if plan.members.get(member) != masters[member])
            wrong.append(f"i{island} missing {missing[:2]} extra {extra[:2]}")
    check(not wrong, f"spare mix: every island holds its {len(plan.mix)} cells and {plan.ties} {plan.tie} "
          f"{wrong[:3]}")
    check(len(found) >= plan.islands_min, f"spare islands {len(found)} (at least {plan.islands_min})")

    loose = [inst.getName() for inst in spares if not inst.isFixed()]
    check(not loose, f"spares fixed in place {loose[:3]}")
    return found, spares


def share(block, spares, plan, check):
    cells = [inst for inst in block.getInsts() if standard_cell(inst)]
    percent = 100.0 * len(spares) / max(1, len(cells))
    low, high = plan.share_range
    check(low <= percent <= high,
          f"spare share {percent:.2f}% of {len(cells)} placed cells, taps and fillers aside ({low:g} to {high:g}%)")
    return cells


def tie_offs(block, found, plan, check):
    clock_nets = fanout_nets(block, plan.clock_port, CLOCK_CELLS)
    enable_nets = fanout_nets(block, plan.enable_port, BUFFERS)
    used, problems, flop_problems = [], [], []
    gates = 0
    for island, cells in sorted(found.items()):
        ties = {inst.getName(): inst for member, inst in cells.items() if member.startswith("tie_")}
        members = {inst.getName() for inst in cells.values()}

        # the ties and their nets
        for name, tie in ties.items():
            outputs = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
            if net is None:
                problems.append(f"{name} drives nothing")
                continue
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
            foreign = [iterm.getInst().getName() for iterm in loads if iterm.getInst().getName() not in members]
            if net.getName() != name + "_net" or len(drivers) != 1 or net.getBTermCount():
                problems.append(f"{name} net {net.getName()} with {len(drivers)} drivers, {net.getBTermCount()} ports")
            if foreign or len(loads) > plan.fanout:
                problems.append(f"{name} has {len(loads)} loads, {foreign[:2]} not of its island")

        for member, inst in sorted(cells.items()):
            if member.startswith("tie_"):
                continue
            flop = inst.findITerm(SCAN_IN_PIN) is not None
            tied = {}
            for pin in tied_pins(inst.getMaster()):
                net = inst.findITerm(pin).getNet()
                source = net.getFirstDriverInst() if net is not None else None
                tied[pin] = source is not None and source.getName() in ties and driven(net)

            if flop:
                clock = inst.findITerm(CLOCK_PIN).getNet()
                enable = inst.findITerm(ENABLE_PIN).getNet()
                scan_in = inst.findITerm(SCAN_IN_PIN).getNet()
                scan_out = inst.findITerm(SCAN_OUT_PIN).getNet()
                if clock is None or clock.getName() not in clock_nets:
                    flop_problems.append(f"{inst.getName()} {CLOCK_PIN} on {clock.getName() if clock else 'nothing'}")
                if enable is None or enable.getName() not in enable_nets:
                    flop_problems.append(f"{inst.getName()} {ENABLE_PIN} off the scan enable")
                if not driven(scan_in) or not loaded(scan_out, inst):
                    flop_problems.append(f"{inst.getName()} not stitched")
                in_use = not all(tied.values()) and all(driven(inst.findITerm(pin).getNet()) for pin in tied)
            else:
                gates += 1
                in_use = any(loaded(iterm.getNet(), inst) for iterm in inst.getITerms() if iterm.isOutputSignal())
            if in_use:
                used.append(inst)
                continue
            loose = [pin for pin, ok in tied.items() if not ok]
            if loose:
                problems.append(f"{inst.getName()} {' '.join(loose)} not tied by its island")

    check(not problems, f"spare tie-offs: every input of {gates} gates and the flops' D tied low by a "
          f"{plan.tie} of its own island, at most {plan.fanout} a tie {problems[:3]}")
    flops = sum(1 for cells in found.values() for inst in cells.values() if inst.findITerm(SCAN_IN_PIN) is not None)
    check(not flop_problems, f"spare flops: {flops} on the clock from {plan.clock_port} and on {plan.enable_port}, "
          f"stitched into the chains {flop_problems[:3]}")
    return used


def usage(found, used, plan, allowed, check):
    left = Counter()
    taken = Counter()
    for cells in found.values():
        for member, inst in cells.items():
            if member.startswith("tie_"):
                continue
            (taken if inst in used else left)[kind_of(inst.getMaster().getName())] += 1
    if allowed:
        for inst in used:
            print(f"used  {inst.getName()} {inst.getMaster().getName()}")
        for kind in plan.kinds:
            print(f"{kind}: spares used {taken[kind]}, left {left[kind]}")
    else:
        names = [inst.getName() for inst in used]
        check(not used, f"spare outputs open, none used {names[:3]}")
    return taken, left


# a cell that drives the clock network; no metal-only change takes a spare gate there
def clock_cell(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


# the farthest logic cell from the nearest spare of each kind, Manhattan between centres; the clock tree's cells
# are not logic here
def reach(block, cells, found, used, plan, dbu, check):
    spare_names = {inst.getName() for island in found.values() for inst in island.values()}
    members = [inst for inst in cells if inst.getName() not in spare_names and not clock_cell(inst)]
    logic = numpy.array([centre(inst) for inst in members])
    worst_all, worst_left = {}, {}
    for kind in plan.kinds:
        every = [inst for island in found.values() for member, inst in island.items() if member.startswith(kind + "_")]
        for spares, worst in ((every, worst_all), ([inst for inst in every if inst not in used], worst_left)):
            if not len(logic) or not spares:
                worst[kind] = (math.inf, None, "")
                continue
            points = numpy.array([centre(inst) for inst in spares])
            nearest = numpy.empty(len(logic))
            for start in range(0, len(logic), 4096):
                chunk = logic[start:start + 4096]
                nearest[start:start + 4096] = (numpy.abs(chunk[:, None, 0] - points[None, :, 0])
                                               + numpy.abs(chunk[:, None, 1] - points[None, :, 1])).min(axis=1)
            index = int(nearest.argmax())
            worst[kind] = (nearest[index] / dbu, logic[index] / dbu, members[index].getName())

    kind, (distance, where, *name) = max(worst_all.items(), key=lambda item: item[1][0])
    place = (f"from {name[0]} at ({where[0]:.1f}, {where[1]:.1f})" if where is not None else "with no spare")
    check(distance <= plan.reach_um, f"spare reach: every logic cell within {plan.reach_um:g} um of a spare of each "
          f"kind, worst {kind} {distance:.1f} um {place}")
    return worst_all, worst_left


def clearance(block, spares, plan, dbu, check):
    halo = round(plan.halo_um * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    hits = []
    for macro in macros:
        box = macro.getBBox()
        x0, y0, x1, y1 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
        for inst in spares:
            cell = inst.getBBox()
            if cell.xMin() < x1 and x0 < cell.xMax() and cell.yMin() < y1 and y0 < cell.yMax():
                hits.append(f"{inst.getName()} on {macro.getName()}")
    check(not hits, f"spares clear of {len(macros)} macros by {plan.halo_um:g} um {hits[:3]}")


def table(block, found, cells, plan, dbu, worst, taken, left, allowed, path):
    area = defaultdict(float)
    count = Counter()
    masters = {}
    for island in found.values():
        for member, inst in island.items():
            kind = member.rsplit("_", 1)[0]
            master = inst.getMaster()
            area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
            count[kind] += 1
            masters.setdefault(kind, set()).add(master.getName())
    total_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
    worst_all, worst_left = worst

    heading = ["Type", "Master", "Cells", "Area (um2)", "Share (%)", "Reach (um)"]
    if allowed:
        heading += ["Used", "Left", "Reach left (um)"]
    rows = []
    for kind in plan.kinds + ["tie"]:
        row = [kind, " ".join(sorted(masters.get(kind, ["none"]))), str(count[kind]), f"{area[kind]:.2f}",
               f"{100 * area[kind] / max(total_area, 1e-9):.2f}"]
        row.append(f"{worst_all[kind][0]:.1f}" if kind in worst_all else "")
        if allowed:
            row += [str(taken[kind]), str(left[kind]), f"{worst_left[kind][0]:.1f}"] if kind in worst_left else ["", "", ""]
        rows.append(row)
    spare_area = sum(area.values())
    row = [f"all, {len(found)} islands", "", str(sum(count.values())), f"{spare_area:.2f}",
           f"{100 * spare_area / max(total_area, 1e-9):.2f}", f"{max(value[0] for value in worst_all.values()):.1f}"]
    if allowed:
        row += [str(sum(taken.values())), str(sum(left.values())), f"{max(value[0] for value in worst_left.values()):.1f}"]
    rows.append(row)

    widths = [max(len(line[column]) for line in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    print(f"spares of {block.getName()}: {len(found)} islands, {sum(count.values())} cells, {spare_area:.2f} um2, "
          f"{100 * spare_area / max(total_area, 1e-9):.2f}% of {total_area:.1f} um2 of standard cells")
    print("\n".join(lines))
    if path:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


def run(block, settings, check, chosen):
    if not planned(settings):
        return
    absent = [name for name in SETTINGS if name not in settings]
    if absent:
        check(False, "spare settings present, missing " + " ".join(absent))
        return
    plan = Plan(block, settings)
    dbu = block.getDbUnitsPerMicron()
    found, spares = islands(block, plan, check)
    cells = share(block, spares, plan, check)
    used = tie_offs(block, found, plan, check)
    taken, left = usage(found, used, plan, chosen["used"], check)
    worst = reach(block, cells, found, used, plan, dbu, check)
    clearance(block, spares, plan, dbu, check)
    table(block, found, cells, plan, dbu, worst, taken, left, chosen["used"], chosen["table"])


# the spare section on its own, for a routed or changed layout that the rest of the check does not fit
def alone(load_block, settings, folder, check, chosen):
    check(planned(settings), f"spare plan in {folder} (SPARE_CELLS)")
    if planned(settings):
        run(load_block(), settings, check, chosen)


# a copy of a DEF without one island (spare_i01): its components, its tie nets and every pin of it on other nets
def drop_island(source, target, island):
    tag = island + "_"
    pair = re.compile(r"\(\s*" + re.escape(tag) + r"\S+\s+\S+\s*\)\s*")
    section = ""
    statement = []
    removed = Counter()
    output = []
    for line in open(source):
        words = line.split()
        if not statement and words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and words[-1:] == [";"]:
            section = words[0]
            output.append(line)
            continue
        if words[:2] in (["END", "COMPONENTS"], ["END", "NETS"], ["END", "SPECIALNETS"]):
            section = ""
        if not section or (not statement and words[:1] != ["-"]):
            output.append(line)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = statement[0].split()[1]
        if name.startswith(tag):
            removed[section] += 1
        else:
            output += [pair.sub("", text) if section != "COMPONENTS" else text for text in statement]
        statement = []

    if not removed["COMPONENTS"]:
        sys.exit(f"no island {island} in {source}")
    for index, line in enumerate(output):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and len(words) == 3 and words[1].isdigit():
            output[index] = line.replace(words[1], str(int(words[1]) - removed[words[0]]), 1)
    with open(target, "w") as stream:
        stream.writelines(output)
    print(f"{target}: island {island} taken out, {removed['COMPONENTS']} components and {removed['NETS']} nets")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spare_check.py SOURCE_DEF TARGET_DEF ISLAND")
    drop_island(*sys.argv[1:])
