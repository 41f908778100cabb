#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import json
import math
import os
import re
import sys
import tomllib

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "period_ns",
           "clock_slew_ps"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL)")
GENERATED = re.compile(r"^(_\d+_|_\d+__\d+|rebuffer\d+|remap\d+|hold\d+|input\d+|output\d+|port\d+|load_slew\d+|"
                       r"max_length\d+|fanout\d+|split\d+|wire\d+|gain\d+|eco\d+_\w+|clkbuf_\w+|clock_\w+|"
                       r"scan_en_\w+|spare_\w+|place\d+|clkload\d+)$")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output|port)\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf|clock_)")
SPARE = re.compile(r"^spare_")

# rows in this order, logic rows follow per unit
ROLES = ["macro", "clock tree", "clock gate", "register", "register, clock pin", "register, data", "hold",
         "port buffer", "repeater", "spare", "tie", "fill and tap"]

# the parasitics and slews are not read here, so register energy is looked up at a fixed output load and data slew,
# and at the worst clock slew that the command reports
OUTPUT_LOAD_FF = 2.88
DATA_SLEW_PS = 20.0


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return path


def milliwatts(watts):
    return watts * 1e3


# sign-off folder

# a run of the power check alone has no period or clock slew; they are taken from a whole run of the same layout
LAYOUT_FIGURES = ["period_ns", "clock_slew_ps"]


def read_report(folder, layout_run=None):
    path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    if layout_run:
        layout_path = need(os.path.join(layout_run, "report.json"))
        try:
            layout_figures = json.load(open(layout_path)).get("figures") or {}
        except json.JSONDecodeError as error:
            raise Failure(f"{layout_path}: {error}")
        for key in LAYOUT_FIGURES:
            if key not in figures:
                if not isinstance(layout_figures.get(key), (int, float)):
                    raise Failure(f"{layout_path} lacks {key}")
                figures[key] = layout_figures[key]
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    if not report.get("top"):
        raise Failure(f"{path} names no top")
    return report["top"], figures


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power is not a number")
            if any(math.isnan(value) or value < 0 for value in watts):
                raise Failure(f"{path}:{number}: a power is negative or not a number")
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(watts[3], 1e-12) + 1e-18:
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], *watts)
    if not rows:
        raise Failure(f"{path} has no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    body = True
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                body = False
            if not body or not line.strip():
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"{path}:{number}: not an activity line")
            try:
                rate, duty = float(match[2]), float(match[3])
            except ValueError:
                raise Failure(f"{path}:{number}: activity is not a number")
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (rate, duty)
    if body:
        raise Failure(f"{path} ends before its annotation loop, so it is cut short")
    return activity


def read_netlist(folder):
    path = need(os.path.join(folder, "layout", "final.v"))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            raise Failure(f"{path}: assign statements are not handled")
        if not statement or statement.startswith(("module", "wire", "endmodule", "input", "output", "inout")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot read '{statement[:60]}'")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)", match[3]):
            nets = nets.strip()
            if not nets:
                continue
            members = nets[1:-1].split(",") if nets.startswith("{") else [nets]
            pins[pin] = [member.strip().lstrip("\\") for member in members]
        instances[match[2].lstrip("\\")] = (match[1], pins)
    if not instances:
        raise Failure(f"{path} has no instance")
    return instances


def library_paths(folder):
    path = need(os.path.join(folder, "power", "power.tcl"))
    match = re.search(r"set ::so::libs \[list (.*)\]", open(path).read())
    if not match:
        raise Failure(f"{path} names no Liberty files")
    paths = []
    for name in re.findall(r'"([^"]+)"', match[1]):
        # the command writes its macro views into its own folder, which may since have moved
        local = os.path.join(folder, "power", os.path.basename(name))
        paths.append(local if os.path.isfile(local) else need(name))
    return paths


# Liberty

LIBERTY_TOKEN = re.compile(r'\\\n|"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 2
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                node["attrs"][name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                continue
            end = position + 2
            while tokens[end] != ")":
                end += 1
            if tokens[end + 1] == "{":
                node["groups"].append(group())
            else:
                node["attrs"][name] = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if tokens[position] == ";":
                    position += 1
        position += 1
        return node

    return group()


def read_libraries(paths, wanted):
    cells, templates = {}, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            templates[match[1]] = {key: value for key, value in
                                   re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', match[2])}
        starts = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for match, following in zip(starts, starts[1:] + [None]):
            if match[1] in wanted and match[1] not in cells:
                try:
                    cells[match[1]] = parse_group(text[match.start():following.start() if following else None])
                except (IndexError, ValueError):
                    raise Failure(f"{path}: cannot read cell {match[1]}")
    return cells, templates


def pins_of(cell):
    pins = {}
    for node in cell["groups"]:
        if node["kind"] in ("pin", "bus"):
            for name in node["args"]:
                pins[name] = node
    return pins


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(field) for field in value.replace("\\", "").split(",") if field.strip()]


def lookup(table, templates, slew, load):
    values = numbers(table["attrs"]["values"])
    if len(values) == 1:
        return values[0]
    template = templates.get(table["args"][0] if table["args"] else "", {})
    first = numbers(table["attrs"].get("index_1") or template.get("index_1", ""))
    second = numbers(table["attrs"].get("index_2") or template.get("index_2", ""))

    def interpolate(axis, value):
        value = min(max(value, axis[0]), axis[-1])
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        return len(axis) - 2, 1.0

    row, fraction = interpolate(first, slew)
    if not second:
        return values[row] + fraction * (values[row + 1] - values[row])
    column, share = interpolate(second, load)
    width = len(second)
    corners = [values[(row + down) * width + column + right] for down in (0, 1) for right in (0, 1)]
    upper = corners[0] + share * (corners[1] - corners[0])
    lower = corners[2] + share * (corners[3] - corners[2])
    return upper + fraction * (lower - upper)


def energy(group, templates, slew, load):
    tables = [node for node in group["groups"] if node["kind"] in ("rise_power", "fall_power")]
    return sum(lookup(table, templates, slew, load) for table in tables) / len(tables) if tables else 0.0


WHEN_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!()*&+|^']|[01])")


def compile_when(text, pins):
    tokens = WHEN_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            return lambda state: not inner(state)
        if token == "(":
            inner = either()
            take()
            node = inner
        elif token in ("0", "1"):
            node = (lambda state: token == "1")
        else:
            if token not in pins:
                raise Failure(f"when '{text}' names {token}, which is no pin of the cell")
            index = pins.index(token)
            node = (lambda state: state[index])
        while peek() == "'":
            take()
            node = (lambda inner: lambda state: not inner(state))(node)
        return node

    def both():
        node = factor()
        while peek() in ("*", "&", "!", "(") or (peek() and re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            right = factor()
            node = (lambda left, right: lambda state: left(state) and right(state))(node, right)
        return node

    def either():
        node = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            right = both()
            if operator == "^":
                node = (lambda left, right: lambda state: left(state) != right(state))(node, right)
            else:
                node = (lambda left, right: lambda state: left(state) or right(state))(node, right)
        return node

    expression = either()
    return [expression(state) for state in itertools.product((False, True), repeat=len(pins))]


# energy per toggle of the clock pin and of every other pin, in each state of the cell's pins
def register_model(cell, templates, clock_slew):
    pins = pins_of(cell)
    clock = [name for name, node in pins.items() if node["attrs"].get("clock") == "true"]
    if len(clock) != 1:
        return None
    clock = clock[0]
    names = sorted(pins)
    states = 2 ** len(names)
    coefficients = collections.defaultdict(lambda: [0.0] * states)
    for name, node in pins.items():
        for group in node["groups"]:
            if group["kind"] != "internal_power":
                continue
            related = group["attrs"].get("related_pin")
            if node["attrs"].get("direction") == "output":
                value = energy(group, templates, clock_slew if related == clock else DATA_SLEW_PS, OUTPUT_LOAD_FF)
            else:
                value = energy(group, templates, clock_slew if name == clock else DATA_SLEW_PS, 0.0)
            when = group["attrs"].get("when")
            truth = compile_when(when, names) if when else [True] * states
            key = "clock" if name == clock else name
            for index, true in enumerate(truth):
                if true:
                    coefficients[key][index] += value
    return {"clock": clock, "pins": names, "coefficients": dict(coefficients)}


# the command's internal power of a register, shared out in proportion to the Liberty estimate of each part
def split_register(model, instance, activity, internal_w):
    if f"{instance}.{model['clock']}" not in activity:
        raise Failure(f"no activity on the clock pin of {instance}")
    duties = [activity.get(f"{instance}.{pin}", (0.0, 0.5))[1] for pin in model["pins"]]
    weights = []
    for state in itertools.product((False, True), repeat=len(duties)):
        weight = 1.0
        for duty, high in zip(duties, state):
            weight *= duty if high else 1.0 - duty
        weights.append(weight)
    parts = {}
    for key, coefficients in model["coefficients"].items():
        pin = model["clock"] if key == "clock" else key
        rate = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
        parts[key] = rate * sum(weight * value for weight, value in zip(weights, coefficients))
    estimate = sum(parts.values())
    clock = internal_w * parts.get("clock", 0.0) / estimate if estimate > 0 else 0.0
    return clock, internal_w - clock


# sign-off settings

def macro_constants(config):
    settings = {}
    seen = set()
    while config and config not in seen:
        seen.add(config)
        try:
            data = tomllib.load(open(need(config), "rb"))
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{config}: {error}")
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            settings.setdefault(master, value)
        config = data.get("include")
    return settings


# one level

def classify(name, cell, is_macro, clock_cells):
    if is_macro:
        return "macro"
    if PHYSICAL.match(cell):
        return "fill and tap"
    if SPARE.match(name):
        return "spare"
    if TIE.match(cell):
        return "tie"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    if REGISTER.match(cell):
        return "register"
    if HOLD.match(name) and BUFFER.match(cell):
        return "hold"
    if BUFFER.match(cell) and (CLOCK_NAME.match(name) or name in clock_cells):
        return "clock tree"
    if BUFFER.match(cell) and PORT_BUFFER.match(name):
        return "port buffer"
    # inverters from synthesis carry logic, while buffers and the inverters added in the layout are repeaters
    synthesized = name.startswith(("_", "remap", "eco")) or not GENERATED.match(name)
    if BUFFER.match(cell) and not (INVERTER.match(cell) and synthesized):
        return "repeater"
    return "logic"


def clock_network(instances, directions, clock_pins):
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for net in nets:
                    driver[net] = name
    pending = [net for name, (cell, pins) in instances.items() for pin in clock_pins.get(cell, ())
               for net in pins.get(pin, [])]
    seen, found = set(), set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        cell, pins = instances[name]
        if BUFFER.match(cell):
            found.add(name)
            pending += [net for pin, nets in pins.items() if directions[cell].get(pin) == "input" for net in nets]
        elif CLOCK_GATE.match(cell):
            pending += [net for pin in clock_pins.get(cell, ()) for net in pins.get(pin, [])]
    return found


# a cell without a unit takes the majority unit of its nearest loads that have one, failing that of its drivers
def assign_units(instances, directions, units):
    loads, drivers = collections.defaultdict(set), collections.defaultdict(set)
    by_net = collections.defaultdict(lambda: ([], []))
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = directions.get(cell, {}).get(pin)
            for net in nets:
                by_net[net][0 if direction == "output" else 1].append(name)
    for net, (sources, sinks) in by_net.items():
        for source in sources:
            loads[source].update(sinks)
            for sink in sinks:
                drivers[sink].add(source)
    for neighbours in (loads, drivers):
        while True:
            chosen = {}
            for name in instances:
                if name in units:
                    continue
                votes = collections.Counter(units[other] for other in neighbours[name] if other in units)
                if votes:
                    chosen[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            if not chosen:
                break
            units.update(chosen)
    return units


def breakdown(folder, config, blocks, layout_run=None):
    top, figures = read_report(folder, layout_run)
    rows = read_instances(folder)
    activity = read_activity(folder)
    instances = read_netlist(folder)
    constants = macro_constants(config)

    unknown = [name for name, (cell, *_) in rows.items() if name not in instances and not PHYSICAL.match(cell)]
    extra = [name for name in instances if name not in rows]
    if unknown or extra:
        raise Failure(f"{folder}: instances.tsv and final.v differ, {len(unknown)} instances are only in the table "
                      f"and {len(extra)} only in the netlist")

    masters = {cell for cell, *_ in rows.values()}
    macros = {cell for cell in masters if "_ASAP7_" not in cell}
    libraries, templates = read_libraries(library_paths(folder), masters)
    missing = sorted(cell for cell in masters - set(libraries) if not PHYSICAL.match(cell))
    if missing:
        raise Failure(f"{folder}: no Liberty for {', '.join(missing)}")
    directions = {cell: {pin: node["attrs"].get("direction") for pin, node in pins_of(libraries[cell]).items()}
                  for cell in libraries}
    clock_pins = {cell: [pin for pin, node in pins_of(libraries[cell]).items() if node["attrs"].get("clock") == "true"]
                  for cell in libraries}

    for master in constants:
        if master not in macros:
            raise Failure(f"{config}: macro_mw names {master}, which is no macro of {top}")
    fixed = {}
    for master in macros:
        if master in constants:
            fixed[master] = constants[master]
        elif master in blocks:
            fixed[master] = blocks[master]
        elif not any(group["kind"] == "internal_power" for node in pins_of(libraries[master]).values()
                     for group in node["groups"]):
            raise Failure(f"{folder}: {master} has no power of its own, no macro_mw and no sign-off run of its own")

    clock_cells = clock_network(instances, directions, clock_pins)
    roles = {name: classify(name, cell, cell in macros, clock_cells) for name, (cell, *_) in rows.items()}

    units = {}
    for name in instances:
        if "." in name:
            units[name] = name.split(".", 1)[0]
        elif roles[name] == "macro":
            units[name] = name
        elif not GENERATED.match(name):
            units[name] = top
    assign_units(instances, directions, units)

    models = {}
    split_failed = []
    table = collections.OrderedDict()

    def add(key, internal, switching, leakage, extra=0.0, count=1):
        row = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += count
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += extra

    for key in ROLES:
        table[key] = [0, 0.0, 0.0, 0.0, 0.0]
    unit_power = collections.Counter()
    unit_cells = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in sorted(rows.items()):
        role = roles[name]
        extra = fixed.get(cell, 0.0) / 1e3 if role == "macro" else 0.0
        if role == "macro":
            add(name, internal, switching, leakage, extra)
        elif role == "register":
            if cell not in models:
                models[cell] = register_model(libraries[cell], templates, figures["clock_slew_ps"])
            if models[cell] is None:
                split_failed.append(cell)
                add("register", internal, switching, leakage)
            else:
                clock, data = split_register(models[cell], name, activity, internal)
                add("register, clock pin", clock, 0.0, 0.0)
                add("register, data", data, switching, leakage)
        elif role == "logic":
            add(f"logic, {units.get(name, 'unassigned')}", internal, switching, leakage)
        else:
            add(role, internal, switching, leakage)
        if role != "fill and tap":
            unit_power[units.get(name, "unassigned")] += total + extra
            unit_cells[units.get(name, "unassigned")] += 1
    del table["macro"]
    logic = sorted((key for key in table if key.startswith("logic")), key=lambda key: -sum(table[key][1:]))
    order = sorted(key for key in table if key in rows) + [key for key in ROLES if key in table] + logic
    table = collections.OrderedDict((key, table[key]) for key in order)
    rows_total = sum(row[1] + row[2] + row[3] + row[4] for row in table.values())

    checks = [("power_mw", rows_total),
              ("internal_power_mw", sum(row[1] for row in table.values())),
              ("switching_power_mw", sum(row[2] for row in table.values())),
              ("leakage_power_mw", sum(row[3] for row in table.values())),
              ("macro_power_mw", sum(sum(row[1:]) for key, row in table.items()
                                     if key in rows and roles[key] == "macro"))]
    sequential = [key for key in table if key.startswith("register")]
    clock = ["clock tree", "clock gate"]
    groups = [("clock_power_mw", sum(sum(table[key][1:]) for key in clock)),
              ("sequential_power_mw", sum(sum(table[key][1:]) for key in sequential)),
              ("combinational_power_mw", sum(sum(row[1:]) for key, row in table.items()
                                             if key not in rows and key not in clock + sequential))]
    failures = []
    for key, watts in checks:
        mine = milliwatts(watts)
        if abs(mine - figures[key]) > TOLERANCE * abs(figures[key]):
            failures.append(f"{top}: rows add up to {mine:.4f} mW against the command's {key} of {figures[key]:.4f}")

    busy = []
    period = figures["period_ns"]
    for name, (cell, *_) in sorted(rows.items()):
        if roles[name] != "macro" or "ce_in" not in directions.get(cell, {}):
            continue
        pins = instances[name][1]
        if "ce_in" not in pins or "clk" not in pins:
            raise Failure(f"{folder}: {name} has no net on ce_in or clk in final.v")
        net = pins["ce_in"][0]
        enable = activity.get(f"{name}.ce_in") or activity.get(net)
        clock = activity.get(f"{name}.clk")
        if enable is None or clock is None:
            raise Failure(f"{folder}: no activity on {name}.ce_in or {name}.clk")
        busy.append((name, net, enable[1], clock[0] * period * 1e-9, clock[0] / (2 / (period * 1e-9))))

    hold = [name for name, role in roles.items() if role == "hold"]
    clock_by_name = sum(1 for name, role in roles.items() if role == "clock tree" and CLOCK_NAME.match(name))
    unassigned = unit_power.get("unassigned", 0.0)
    return {"top": top, "folder": folder, "figures": figures, "table": table, "failures": failures,
            "units": unit_power, "unit_cells": unit_cells, "busy": busy, "fixed": fixed, "split_failed": split_failed,
            "hold": len(hold), "cells": len(rows), "groups": groups,
            "listed": milliwatts(sum(row[4] for row in rows.values())),
            "added": milliwatts(sum(row[4] for row in table.values())), "clock_by_name": clock_by_name,
            "clock_by_net": sum(1 for name, role in roles.items() if role == "clock tree") - clock_by_name,
            "unassigned_share": milliwatts(unassigned) / figures["power_mw"]}


# output

def list_table(title, header, body, stubs=1):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :stub-columns: {stubs}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def level_tables(level):
    figures = level["figures"]
    total = figures["power_mw"]
    body = []
    for key, (count, internal, switching, leakage, extra) in level["table"].items():
        if count == 0 and key != "spare":
            continue
        watts = internal + switching + leakage + extra
        label = f"``{key}``" if key not in ROLES and not key.startswith("logic") else key
        body.append([label, str(count), f"{milliwatts(internal):.3f}", f"{milliwatts(switching):.3f}",
                     f"{milliwatts(leakage):.3f}", f"{milliwatts(extra):.3f}", f"{milliwatts(watts):.3f}",
                     f"{100 * milliwatts(watts) / total:.1f}"])
    sums = [milliwatts(sum(row[column] for row in level["table"].values())) for column in range(1, 5)]
    body.append(["sum of rows", str(level["cells"])] + [f"{value:.3f}" for value in sums + [sum(sums)]]
                + [f"{100 * sum(sums) / total:.1f}"])
    fixed = ", ".join(f"{master} {value:.4g} mW" for master, value in sorted(level["fixed"].items()))
    roles = list_table(
        f"{level['top']}: power by role in mW over the {figures['workload_ns']:.0f} ns window at TT"
        f" (fixed is the power the command adds per macro: {fixed})",
        ["Role", "Cells", "Internal", "Switching", "Leakage", "Fixed", "Total", "Share %"], body)
    body = [[f"``{unit}``" if unit != "unassigned" else unit, str(level["unit_cells"][unit]),
             f"{milliwatts(watts):.3f}", f"{100 * milliwatts(watts) / total:.1f}"]
            for unit, watts in sorted(level["units"].items(), key=lambda item: -item[1])]
    watts = milliwatts(sum(level["units"].values()))
    body.append(["sum of units", str(sum(level["unit_cells"].values())), f"{watts:.3f}", f"{100 * watts / total:.1f}"])
    units = list_table(f"{level['top']}: power by unit in mW, every role but fill and tap included",
                       ["Unit", "Cells", "Total", "Share %"], body)
    return roles, units


def figures_table(levels):
    names = ["power", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
    body = [[level["top"]] + [f"{level['figures'][key]:.3f}" for key in FIGURES[:8]]
            + [f"{level['figures']['workload_ns']:.1f}"] for level in levels]
    return list_table("Power figures of the sign-off command in mW at TT, and its window in ns",
                      ["Level"] + [name.capitalize() for name in names] + ["Window"], body)


def busy_table(levels):
    body = []
    for level in levels:
        for name, net, duty, toggles, ratio in level["busy"]:
            body.append([level["top"], f"``{name}``", f"``{net}``", f"{100 * duty:.1f}", f"{toggles:.3f}",
                         f"{ratio:.3f}"])
    return list_table("Macro busy share: chip enable duty and clock pin toggles per cycle over the window",
                      ["Level", "Macro", "Enable net", "ce_in high %", "clk toggles per cycle", "Against the clock"],
                      body, stubs=2)


def summary(level):
    figures = level["figures"]
    print(f"{level['top']} ({level['folder']}): window {figures['workload_ns']:.1f} ns")
    print("  command: " + ", ".join(f"{key} {figures[key]:.4f}" for key in FIGURES[:8]))
    for key, (count, internal, switching, leakage, extra) in level["table"].items():
        if count or key == "spare":
            watts = milliwatts(internal + switching + leakage + extra)
            print(f"  {key:40s} {count:7d} {watts:10.4f} mW {100 * watts / figures['power_mw']:6.2f} %")
    print(f"  instances.tsv lists {level['listed']:.4f} mW, "
          f"the command adds {level['added']:.4f} mW for macros outside it")
    for key, watts in level["groups"]:
        print(f"  {key.replace('_power_mw', '')} group of the command {figures[key]:.4f} mW, "
              f"same cells here {milliwatts(watts):.4f} mW")
    print(f"  clock tree cells: {level['clock_by_name']} by name, {level['clock_by_net']} more found on clock nets")
    print(f"  hold cells: {level['hold']}")
    print(f"  unit left unassigned: {100 * level['unassigned_share']:.3f} % of the level's power")
    if level["split_failed"]:
        print(f"  registers kept whole, no single clock pin: {', '.join(sorted(set(level['split_failed'])))}")
    for name, net, duty, toggles, ratio in level["busy"]:
        print(f"  {name}: ce_in ({net}) high {100 * duty:.1f} %, "
              f"clk {toggles:.3f} toggles per cycle ({ratio:.3f} of the clock)")
    for failure in level["failures"]:
        print(f"  FAIL {failure}")
    if not level["failures"]:
        print(f"  rows add up to the command's power, internal, switching, leakage and macro figures "
              f"within {100 * TOLERANCE:g} %")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--lane-layout-run")
    parser.add_argument("--top-layout-run")
    options = parser.parse_args()
    try:
        lane = breakdown(options.lane, options.lane_config, {}, options.lane_layout_run)
        top = breakdown(options.top, options.top_config, {lane["top"]: lane["figures"]["power_mw"]},
                        options.top_layout_run)
    except Failure as failure:
        print(f"power-breakdown: {failure}", file=sys.stderr)
        return 1
    for level in (lane, top):
        summary(level)
    if lane["failures"] or top["failures"]:
        print(f"power-breakdown: the rows do not add up to the command's figures, {options.table} not written",
              file=sys.stderr)
        return 1
    sections = [figures_table((lane, top))]
    for level in (lane, top):
        sections += level_tables(level)
    sections.append(busy_table((lane, top)))
    source = f"``{options.lane}`` and ``{options.top}``"
    if options.top_layout_run:
        source += f", with the period and clock slew of ``{options.top_layout_run}``"
    text = f".. Generated by scripts/power_breakdown.py (make power-breakdown) from {source}. Do not edit.\n\n"
    os.makedirs(os.path.dirname(options.table) or ".", exist_ok=True)
    with open(options.table, "w") as output:
        output.write(text + "\n".join(sections))
    print(f"tables written to {options.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
