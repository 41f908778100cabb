"""Compares two hand-off sets file by file, and writes the differences as reStructuredText tables."""

import argparse
import hashlib
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from compare_lef import BINDING, Unreadable as LefUnreadable, compare as compare_abstracts, read_lef
from liberty_arcs import groups

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {("1", "ff"): 1.0, ("1", "pf"): 1000.0}

ARC_KINDS = {
    "rising_edge": "clock to output",
    "falling_edge": "clock to output",
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "recovery_rising": "recovery",
    "removal_rising": "removal",
    "combinational": "combinational",
    "min_clock_tree_path": "clock tree",
    "max_clock_tree_path": "clock tree",
    "min_pulse_width": "pulse width and period",
    "minimum_period": "pulse width and period",
}
TABLE_CLASSES = {
    "cell_rise": "delay",
    "cell_fall": "delay",
    "rise_transition": "transition",
    "fall_transition": "transition",
    "rise_constraint": "constraint",
    "fall_constraint": "constraint",
}


class Unreadable(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def attribute(body, name):
    found = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return found.group(1).strip() if found else None


def direct_attributes(body):
    """Simple attributes of a group, without those of the groups inside it."""
    flat = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return "".join(flat)


def indices_of(body):
    return {index: numbers(values) for index, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}


def template_axes(body):
    """{index: (variable, values)} of a table template."""
    variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
    return {index: (variables.get(index[-1], ""), values) for index, values in indices_of(body).items()}


def read_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    if text.count("{") != text.count("}"):
        raise Unreadable(f"{path}: {text.count('{')} braces open and {text.count('}')} closed")
    libraries = list(groups(text))
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise Unreadable(f"{path}: no single library group")
    library = libraries[0][2]
    head = direct_attributes(library)
    time_unit = (attribute(head, "time_unit") or "").lower()
    load_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", head)
    if time_unit not in TIME_UNITS or not load_unit or (load_unit.group(1), load_unit.group(2).lower()) not in CAPACITANCE_UNITS:
        raise Unreadable(f"{path}: time unit {time_unit or 'missing'} or load unit not understood")

    templates = {}
    cells = []
    for kind, name, body in groups(library):
        if kind.endswith("_template"):
            templates[name] = template_axes(body)
        elif kind == "cell":
            cells.append((name, body))
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    cell_name, cell = cells[0]
    area = attribute(direct_attributes(cell), "area")
    if area is None:
        raise Unreadable(f"{path}: cell {cell_name} has no area")

    def pins(body):
        for kind, name, inner in groups(body):
            if kind == "bus":
                yield from pins(inner)
            elif kind == "pin":
                yield name, inner

    pin_table = {}
    arcs = {}
    for pin, body in pins(cell):
        own = direct_attributes(body)
        capacitance = attribute(own, "capacitance")
        pin_table[pin] = {
            "direction": attribute(own, "direction") or "",
            "capacitance": float(capacitance) if capacitance else None,
        }
        seen = Counter()
        for kind, _, timing in groups(body):
            if kind != "timing":
                continue
            own_timing = direct_attributes(timing)
            key = (pin, attribute(own_timing, "related_pin") or "", attribute(own_timing, "timing_type") or "combinational",
                   attribute(own_timing, "timing_sense") or "", attribute(own_timing, "sdf_cond") or "",
                   attribute(own_timing, "when") or "")
            seen[key] += 1
            tables = {}
            for table, template, values in groups(timing):
                found = re.search(r"values\s*\((.*?)\)\s*;", values, re.S)
                if not found:
                    raise Unreadable(f"{path}: table {table} of pin {pin} has no values")
                if template != "scalar" and template not in templates:
                    raise Unreadable(f"{path}: table {table} of pin {pin} names no known template")
                axes = dict(templates[template]) if template != "scalar" else {}
                for index, value in indices_of(values).items():
                    if index not in axes:
                        raise Unreadable(f"{path}: table {table} of pin {pin} has {index} without a variable")
                    axes[index] = (axes[index][0], value)
                tables[table] = {"axes": tuple(axes[index] for index in sorted(axes)),
                                 "values": numbers(found.group(1))}
            arcs[key + (seen[key],)] = tables
    return {
        "cell": cell_name,
        "area": float(area),
        "time": TIME_UNITS[time_unit],
        "capacitance": CAPACITANCE_UNITS[(load_unit.group(1), load_unit.group(2).lower())],
        "pins": pin_table,
        "arcs": arcs,
    }


def new_kind():
    return {"arcs": 0, "changed": 0, "delay": 0.0, "transition": 0.0, "constraint": 0.0, "largest": (0.0, "")}


def compare_liberty(before_path, after_path):
    before, after = read_liberty(before_path), read_liberty(after_path)
    if before["time"] != after["time"] or before["capacitance"] != after["capacitance"]:
        raise Unreadable(f"{after_path}: other units than {before_path}")
    if before["cell"] != after["cell"]:
        raise Unreadable(f"{after_path}: cell {after['cell']}, {before['cell']} in {before_path}")
    scale = after["time"]
    result = {
        "area": (before["area"], after["area"]),
        "pins": {name: pin["direction"] for name, pin in before["pins"].items()} ==
                {name: pin["direction"] for name, pin in after["pins"].items()},
        "arcs": set(before["arcs"]) == set(after["arcs"]),
        "kinds": {},
    }

    # the tables' axes, in ps of transition or fF of load
    result["indices"] = {"tables": 0, "changed": 0, "transition": 0.0, "load": 0.0}
    capacitance = [abs(after["pins"][name]["capacitance"] - pin["capacitance"]) for name, pin in before["pins"].items()
                   if name in after["pins"] and pin["capacitance"] is not None
                   and after["pins"][name]["capacitance"] is not None]
    result["pin_capacitance"] = (sum(1 for gap in capacitance if gap), max(capacitance, default=0.0) * after["capacitance"])

    for key in sorted(set(before["arcs"]) & set(after["arcs"])):
        kind = ARC_KINDS.get(key[2], key[2])
        entry = result["kinds"].setdefault(kind, new_kind())
        entry["arcs"] += 1
        old_tables, new_tables = before["arcs"][key], after["arcs"][key]
        changed = set(old_tables) != set(new_tables)
        for table in set(old_tables) & set(new_tables):
            old, new = old_tables[table], new_tables[table]
            if [axis[0] for axis in old["axes"]] != [axis[0] for axis in new["axes"]] or \
                    [len(axis[1]) for axis in old["axes"]] != [len(axis[1]) for axis in new["axes"]] or \
                    len(old["values"]) != len(new["values"]):
                changed = True
                continue
            result["indices"]["tables"] += 1
            if old["axes"] != new["axes"]:
                result["indices"]["changed"] += 1
            for (variable, old_axis), (_, new_axis) in zip(old["axes"], new["axes"]):
                unit, what = (after["capacitance"], "load") if "capacitance" in variable else (scale, "transition")
                gap = max((abs(b - a) for a, b in zip(old_axis, new_axis)), default=0.0) * unit
                result["indices"][what] = max(result["indices"][what], gap)
            gaps = [b - a for a, b in zip(old["values"], new["values"])]
            largest = max(gaps, key=abs, default=0.0) * scale
            if largest:
                changed = True
                category = TABLE_CLASSES.get(table, "constraint")
                if abs(largest) > abs(entry[category]):
                    entry[category] = largest
                if abs(largest) > abs(entry["largest"][0]):
                    entry["largest"] = (largest, key[0])
        entry["changed"] += changed
    for key in set(before["arcs"]) ^ set(after["arcs"]):
        kind = ARC_KINDS.get(key[2], key[2])
        entry = result["kinds"].setdefault(kind, new_kind())
        entry["arcs"] += key in after["arcs"]
        entry["changed"] += 1
    return result


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, one expected")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = Counter()
    nets = 0
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            bus = re.match(r"\w+\s*\[(\d+):(\d+)\]", statement.strip())
            width = abs(int(bus.group(1)) - int(bus.group(2))) + 1 if bus else 1
            names = statement.split("]", 1)[1] if bus else statement.strip().split(None, 1)[1]
            nets += width * len([name for name in names.split(",") if name.strip()])
        elif words[0] == "assign":
            continue
        elif len(words) >= 2 and "(" in statement:
            cells[words[0]] += 1
        else:
            raise Unreadable(f"{path}: statement not understood: {' '.join(words)[:80]}")
    return {"module": modules[0], "cells": sum(cells.values()), "nets": nets}


def read_spef(path):
    nets = 0
    total = 0.0
    unit = None
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    words = line.split()
                    if len(words) != 3:
                        raise Unreadable(f"{path}: net line not understood: {line.strip()}")
                    nets += 1
                    total += float(words[2])
                elif line.startswith("*C_UNIT"):
                    words = line.split()
                    unit = {"PF": 1000.0, "FF": 1.0}.get(words[2].upper())
                    if unit is None:
                        raise Unreadable(f"{path}: capacitance unit {words[2]} not understood")
                    unit *= float(words[1])
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if unit is None or not nets:
        raise Unreadable(f"{path}: no capacitance unit or no nets")
    return {"nets": nets, "capacitance": total * unit}


def read_gds(path):
    """Shapes by layer and placed cells of every cell, by name."""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    cells = {}
    for cell in layout.each_cell():
        shapes = Counter()
        for index, layer in layers.items():
            count = cell.shapes(index).size()
            if count:
                shapes[layer] += count
        placed = Counter()
        for instance in cell.each_inst():
            placed[layout.cell(instance.cell_index).name] += instance.size()
        cells[cell.name] = (shapes, placed)
    return {"top": [cell.name for cell in layout.top_cells()], "cells": cells}


def compare_gds(before_path, after_path, before_name, after_name):
    before, after = read_gds(before_path), read_gds(after_path)
    names = sorted(set(before["cells"]) | set(after["cells"]))
    changed = [name for name in names if before["cells"].get(name) != after["cells"].get(name)]
    notes = []
    if before["top"] != after["top"]:
        notes.append(f"top cells {', '.join(before['top'])} and {', '.join(after['top'])}")

    # a layout made afresh uses other library cells, which are counted rather than named
    only_before = [cell for cell in changed if cell not in after["cells"]]
    only_after = [cell for cell in changed if cell not in before["cells"]]
    for alone, name in ((only_before, before_name), (only_after, after_name)):
        if len(alone) > 3:
            notes.append(f"{len(alone)} cells only in {name}")
        else:
            notes += [f"``{cell}`` only in {name}" for cell in alone]
    for name in changed:
        old, new = before["cells"].get(name), after["cells"].get(name)
        if old is None or new is None:
            continue
        notes.append(f"``{name}`` {sum(old[0].values())} to {sum(new[0].values())} shapes, "
                     f"{sum(old[1].values())} to {sum(new[1].values())} references")
    if not changed and not notes:
        notes.append("same cells, shapes and references, other bytes")
    return {"cells": len(names), "changed": changed, "notes": notes}


def compare_sdc(before_path, after_path):
    """Lines whose numbers moved, and the largest move; comments are compared apart."""
    try:
        old_lines, new_lines = (Path(path).read_text().splitlines() for path in (before_path, after_path))
    except OSError as error:
        raise Unreadable(f"{error.filename}: {error.strerror}")
    old_commands = [line for line in old_lines if not line.lstrip().startswith("#")]
    new_commands = [line for line in new_lines if not line.lstrip().startswith("#")]
    if len(old_commands) != len(new_commands):
        return f"{len(old_commands)} to {len(new_commands)} commands"
    moved, text, largest = 0, 0, 0.0
    for old, new in zip(old_commands, new_commands):
        if old == new:
            continue
        old_words, new_words = old.split(), new.split()
        gaps = []
        for a, b in zip(old_words, new_words):
            if a == b:
                continue
            try:
                gaps.append(float(b) - float(a))
            except ValueError:
                gaps = None
                break
        if gaps is None or len(old_words) != len(new_words):
            text += 1
            continue
        moved += 1
        largest = max(gaps + [largest], key=abs)
    comments = sum(1 for a, b in zip(old_lines, new_lines) if a != b and a.lstrip().startswith("#"))
    notes = []
    if moved:
        notes.append(f"{moved} of {len(new_commands)} commands with other numbers, at most {largest:+.2f} ps")
    if text:
        notes.append(f"{text} commands with other words")
    if comments:
        notes.append(f"{comments} comment line{'s' if comments > 1 else ''} changed")
    return ", ".join(notes)


def gds_records(path):
    """Hash of a GDS with the dates of the library and of every cell left out."""
    try:
        data = memoryview(Path(path).read_bytes())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise Unreadable(f"{path}: record at byte {position} not understood")
        kind = data[position + 2]
        # BGNLIB and BGNSTR hold the dates of writing and nothing else
        digest.update(data[position:position + 4] if kind in (0x01, 0x05) else data[position:position + length])
        position += length
        if kind == 0x04:
            break
    return digest.hexdigest()


def checksums(folder):
    files = {}
    for path in sorted(folder.iterdir()):
        if path.is_file():
            files[path.name] = hashlib.sha256(path.read_bytes()).hexdigest()
    listed = {}
    try:
        for line in (folder / "SHA256SUMS").read_text().splitlines():
            digest, name = line.split(None, 1)
            listed[name.strip()] = digest
    except (OSError, ValueError) as error:
        raise Unreadable(f"{folder}/SHA256SUMS: {error}")
    faults = [f"{folder}/{name}: not as SHA256SUMS lists it" for name, digest in listed.items()
              if files.get(name) != digest]
    faults += [f"{folder}/{name}: not in SHA256SUMS" for name in files if name != "SHA256SUMS" and name not in listed]
    return files, faults


def level_corner(name):
    match = re.fullmatch(r"(isc_\w+?)_(ss|tt|ff)\.lib", name)
    return match.group(1), match.group(2).upper()


def signed(value):
    return f"{value:+.2f}" if value else "0"


def rst_table(caption, header, rows, stub=1):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :stub-columns: {stub}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the earlier set")
    parser.add_argument("--after", required=True, help="the later set")
    parser.add_argument("--before-name", default="release 1.0")
    parser.add_argument("--after-name", default="revision 1.1")
    parser.add_argument("--before-short", default="release", help="the earlier set in a column head")
    parser.add_argument("--after-short", default="revision", help="the later set in a column head")
    parser.add_argument("--files-table", required=True, help="reStructuredText table of every file")
    parser.add_argument("--liberty-table", required=True, help="reStructuredText table of the timing views' arcs")
    parser.add_argument("--target", default="handoff-compare", help="the make target named in the tables' first line")
    args = parser.parse_args()

    before, after = Path(args.before), Path(args.after)
    faults = []
    files = {}
    for folder in (before, after):
        if not folder.is_dir():
            faults.append(f"{folder}: no such set")
            continue
        try:
            files[folder], own_faults = checksums(folder)
            faults += own_faults
        except Unreadable as error:
            faults.append(str(error))
    if len(files) == 2:
        for name in sorted(set(files[before]) ^ set(files[after])):
            faults.append(f"{name}: in {before if name in files[before] else after} only")
    if faults:
        finish(faults)

    names = sorted(name for name in files[after] if name != "SHA256SUMS")
    rows = []
    liberty_rows = {}
    for name in names:
        same = files[before][name] == files[after][name]
        note = ""
        try:
            if name.endswith(".lib"):
                compared = compare_liberty(before / name, after / name)
                level, corner = level_corner(name)
                liberty_rows[(level, corner)] = compared
                changed = sum(entry["changed"] for entry in compared["kinds"].values())
                total = sum(entry["arcs"] for entry in compared["kinds"].values())
                area = compared["area"]
                kept = [what for what in ("pins", "arcs") if compared[what]] + (["area"] if area[0] == area[1] else [])
                lost = [what for what in ("pins", "arcs") if not compared[what]]
                note = f"{changed} of {total} arcs with other values"
                indices = compared["indices"]
                if indices["changed"]:
                    note += (f", {indices['changed']} of {indices['tables']} tables with other indices (at most "
                             f"{indices['transition']:.3f} ps of transition, {indices['load']:.3f} fF of load)")
                count, gap = compared["pin_capacitance"]
                if count:
                    note += f", {count} pins with other capacitance (at most {gap:.4f} fF)"
                if area[0] != area[1]:
                    note += f", area {area[0]:.3f} to {area[1]:.3f} um2"
                note += f"; {' and '.join(kept) or 'nothing'} unchanged"
                if lost:
                    note += f"; {' and '.join(lost)} changed"
            elif name.endswith(".v"):
                old, new = read_netlist(before / name), read_netlist(after / name)
                note = f"{old['cells']} to {new['cells']} cells, {old['nets']} to {new['nets']} nets"
                if old == new:
                    note = f"{new['cells']} cells, {new['nets']} nets"
            elif name.endswith(".spef"):
                old, new = read_spef(before / name), read_spef(after / name)
                note = f"{old['nets']} to {new['nets']} nets, {old['capacitance']:.1f} to {new['capacitance']:.1f} fF"
                if old == new:
                    note = f"{new['nets']} nets, {new['capacitance']:.1f} fF"
            elif name.endswith(".gds") and not same:
                if gds_records(before / name) == gds_records(after / name):
                    note = "same records but for the dates of writing"
                else:
                    compared = compare_gds(before / name, after / name, args.before_name, args.after_name)
                    note = f"{len(compared['changed'])} of {compared['cells']} cells changed: {'; '.join(compared['notes'])}"
            elif name.endswith(".sdc") and not same:
                note = compare_sdc(before / name, after / name)
            elif name.endswith(".lef") and not same:
                macro = name[:-len(".lef")]
                differences = compare_abstracts(read_lef(before / name, macro), read_lef(after / name, macro))
                binding = sorted({kind for kind, _ in differences if kind in BINDING})
                free = Counter(kind for kind, _ in differences if kind not in BINDING)
                if binding:
                    faults.append(f"{name}: the abstracts differ in {', '.join(binding)}")
                note = (f"outline, pins and pin order {'differ' if binding else 'unchanged'}; "
                        + (", ".join(f"{count} {kind} differences" for kind, count in sorted(free.items()))
                           or "other bytes only"))
            elif name.endswith((".lef", ".sdc", ".gds")):
                (before / name).read_bytes()
            else:
                faults.append(f"{name}: no comparison for this kind of file")
        except (Unreadable, LefUnreadable) as error:
            faults.append(str(error))
            continue
        status = "identical" if same else "changed"
        print(f"{name:<28} {status:<9} {note}")
        rows.append([f"``{name}``", status, note or "same bytes"])
    if faults:
        finish(faults)

    arc_rows = []
    corners = ("SS", "TT", "FF")
    for level in sorted({level for level, _ in liberty_rows}, reverse=True):
        kinds = sorted({kind for (name, _), compared in liberty_rows.items() if name == level
                        for kind in compared["kinds"]})
        for kind in kinds:
            entries = [liberty_rows[(level, corner)]["kinds"].get(kind) for corner in corners]
            if None in entries or len({entry["arcs"] for entry in entries}) != 1:
                counts = " / ".join("none" if entry is None else str(entry["arcs"]) for entry in entries)
            else:
                counts = str(entries[0]["arcs"])
            worst = max((entry["largest"] for entry in entries if entry), key=lambda largest: abs(largest[0]))
            arc_rows.append([f"``{level}``", kind, counts] +
                            [" / ".join("-" if entry is None else str(entry["changed"]) for entry in entries)] +
                            [" / ".join("-" if entry is None else signed(entry[table]) for entry in entries)
                             for table in ("delay", "transition", "constraint")] +
                            [f"``{worst[1]}``" if worst[1] else ""])

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    first = (f".. Generated by flow/handoff/compare_sets.py (make {args.target}) from the hand-off sets of "
             f"{args.before_name} (``{before}``) and {args.after_name} (``{after}``); generated at commit "
             f"{commit or 'unknown'}. Do not edit.\n\n")
    files_table = rst_table(
        f"Files of {args.after_name} against {args.before_name}, by checksum, with the figures that moved",
        ["File", f"Against {args.before_name}", f"Figures ({args.before_short} to {args.after_short})"], rows)
    liberty_table = rst_table(
        f"Timing arcs of the Liberty views, {args.after_name} against {args.before_name}: arcs whose table values "
        f"changed, and the largest change in ps ({args.after_short} less {args.before_short}) by kind of table, at "
        f"SS / TT / FF",
        ["Level", "Arc kind", "Arcs", "Changed", "Delay", "Transition", "Setup, hold or pulse width",
         "Pin of the largest change"], arc_rows, stub=2)
    Path(args.files_table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.files_table).write_text(first + files_table)
    Path(args.liberty_table).write_text(first + liberty_table)
    print(f"{args.files_table}, {args.liberty_table}: written")
    finish(faults)


def finish(faults):
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"hand-off comparison: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
