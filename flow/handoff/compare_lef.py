"""Compares the abstracts of a later set with those of a reference set: outline, pins and pin order must match,
obstructions may differ."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# kinds of difference that break a drop-in replacement
BINDING = ("units", "outline", "pin missing", "pin added", "pin order", "pin direction", "pin use", "pin shape")
FREE = ("pin property", "obstruction")


class Unreadable(Exception):
    pass


def tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statements(words, position, closing):
    """Statements up to the END of a block, as lists of words, with a nested block as ('block', head, statements);
    closing is the name after END, empty for a bare END, None at the top of the file."""
    result = []
    current = []
    while position < len(words):
        word = words[position]
        if not current and word == "END":
            following = words[position + 1] if position + 1 < len(words) else None
            if closing == "":
                return result, position + 1
            if closing is None and following == "LIBRARY":
                return result, len(words)
            if following != closing:
                raise Unreadable(f"END {following} where END {closing} was expected")
            return result, position + 2
        if word == ";":
            if current:
                result.append(current)
            current = []
        elif not current and word in ("PIN", "MACRO") and position + 1 < len(words):
            inner, position = statements(words, position + 2, words[position + 1])
            result.append(("block", [word, words[position - 1]], inner))
            continue
        elif not current and word in ("PORT", "OBS"):
            inner, position = statements(words, position + 1, "")
            result.append(("block", [word], inner))
            continue
        elif not current and word in ("UNITS", "PROPERTYDEFINITIONS"):
            inner, position = statements(words, position + 1, word)
            result.append(("block", [word], inner))
            continue
        else:
            current.append(word)
        position += 1
    if closing is not None:
        raise Unreadable(f"no END {closing or 'of a PORT or OBS block'}")
    return result, position


def geometry(block, scale, where):
    """(layer, kind, coordinates in database units) of every shape in a PORT or OBS block."""
    shapes = []
    layer = None
    for statement in block:
        if isinstance(statement, tuple):
            raise Unreadable(f"{where}: a block inside a shape list")
        head = statement[0]
        if head == "LAYER":
            layer = statement[1]
        elif head in ("RECT", "POLYGON"):
            values = [word for word in statement[1:] if word not in ("MASK",)]
            try:
                coordinates = tuple(round(float(value) * scale) for value in values)
            except ValueError:
                raise Unreadable(f"{where}: {' '.join(statement)} not understood")
            if layer is None:
                raise Unreadable(f"{where}: a shape before any LAYER")
            shapes.append((layer, head, coordinates))
        elif head in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
            shapes.append((layer, head, tuple(statement[1:])))
        else:
            raise Unreadable(f"{where}: {' '.join(statement)[:60]} not understood")
    return shapes


def read_lef(path, macro_name):
    top, _ = statements(tokens(path), 0, None)
    scale = None
    macros = {}
    for statement in top:
        if isinstance(statement, tuple) and statement[1][0] == "UNITS":
            for line in statement[2]:
                if line[:2] == ["DATABASE", "MICRONS"]:
                    scale = int(line[2])
        elif isinstance(statement, tuple) and statement[1][0] == "MACRO":
            macros[statement[1][1]] = statement[2]
    if scale is None:
        raise Unreadable(f"{path}: no DATABASE MICRONS")
    if macro_name not in macros:
        raise Unreadable(f"{path}: no macro {macro_name}, only {', '.join(macros) or 'none'}")
    macro = {"units": scale, "outline": {}, "pins": [], "obstructions": []}
    for statement in macros[macro_name]:
        if isinstance(statement, tuple) and statement[1][0] == "PIN":
            name = statement[1][1]
            pin = {"name": name, "direction": "", "use": "", "shapes": [], "properties": []}
            for line in statement[2]:
                if isinstance(line, tuple):
                    pin["shapes"].append(tuple(geometry(line[2], scale, f"{path}: pin {name}")))
                elif line[0] == "DIRECTION":
                    pin["direction"] = " ".join(line[1:])
                elif line[0] == "USE":
                    pin["use"] = " ".join(line[1:])
                else:
                    pin["properties"].append(" ".join(line))
            macro["pins"].append(pin)
        elif isinstance(statement, tuple) and statement[1][0] == "OBS":
            macro["obstructions"] += geometry(statement[2], scale, f"{path}: obstructions")
        elif isinstance(statement, tuple):
            raise Unreadable(f"{path}: block {' '.join(statement[1])} inside macro {macro_name} not understood")
        else:
            macro["outline"][statement[0]] = " ".join(statement[1:])
    if "SIZE" not in macro["outline"]:
        raise Unreadable(f"{path}: macro {macro_name} has no SIZE")
    return macro


def shape_text(shape, scale):
    layer, kind, coordinates = shape
    if kind in ("RECT", "POLYGON"):
        return f"{layer} {kind.lower()} " + " ".join(f"{value / scale:g}" for value in coordinates)
    return f"{layer} {kind.lower()} {' '.join(coordinates)}"


def supply(pin):
    return pin["use"] in ("POWER", "GROUND")


def compare(reference, candidate):
    """Every difference as (kind, text)."""
    found = []
    if reference["units"] != candidate["units"]:
        found.append(("units", f"{reference['units']} to {candidate['units']} database units a micron"))
        return found
    scale = reference["units"]
    for key in sorted(set(reference["outline"]) | set(candidate["outline"])):
        old, new = reference["outline"].get(key), candidate["outline"].get(key)
        if old != new:
            found.append(("outline", f"{key} {old or 'missing'} to {new or 'missing'}"))

    old_pins = {pin["name"]: pin for pin in reference["pins"]}
    new_pins = {pin["name"]: pin for pin in candidate["pins"]}
    for name in old_pins:
        if name not in new_pins:
            found.append(("pin missing", name))
    for name in new_pins:
        if name not in old_pins:
            found.append(("pin added", name))
    # supply pins stand where the database that wrote the abstract took them in, which a layout read back from DEF
    # changes; their shapes are compared below
    old_order = [pin["name"] for pin in reference["pins"] if pin["name"] in new_pins and not supply(pin)]
    new_order = [pin["name"] for pin in candidate["pins"] if pin["name"] in old_pins and not supply(pin)]
    for index, (old, new) in enumerate(zip(old_order, new_order)):
        if old != new:
            found.append(("pin order", f"position {index + 1}: {old} to {new}"))

    for name, old in old_pins.items():
        new = new_pins.get(name)
        if new is None:
            continue
        for key, kind in (("direction", "pin direction"), ("use", "pin use")):
            if old[key] != new[key]:
                found.append((kind, f"{name}: {old[key] or 'none'} to {new[key] or 'none'}"))
        if old["shapes"] != new["shapes"]:
            before = "; ".join(shape_text(shape, scale) for port in old["shapes"] for shape in port)
            after = "; ".join(shape_text(shape, scale) for port in new["shapes"] for shape in port)
            found.append(("pin shape", f"{name}: {before} to {after}"))
        if old["properties"] != new["properties"]:
            found.append(("pin property", f"{name}: {'; '.join(old['properties']) or 'none'} to "
                                          f"{'; '.join(new['properties']) or 'none'}"))

    old_shapes, new_shapes = set(reference["obstructions"]), set(candidate["obstructions"])
    for shape in sorted(old_shapes - new_shapes):
        found.append(("obstruction", f"removed {shape_text(shape, scale)}"))
    for shape in sorted(new_shapes - old_shapes):
        found.append(("obstruction", f"added {shape_text(shape, scale)}"))
    return found


def summary(macro):
    outline = macro["outline"]
    size = outline["SIZE"].replace(" BY ", " x ")
    layers = sorted({shape[0] for pin in macro["pins"] for port in pin["shapes"] for shape in port})
    shapes = sum(len(port) for pin in macro["pins"] for port in pin["shapes"])
    supplies = sum(1 for pin in macro["pins"] if pin["use"] in ("POWER", "GROUND"))
    obstruction_layers = sorted({shape[0] for shape in macro["obstructions"]})
    properties = sum(len(pin["properties"]) for pin in macro["pins"])
    return {
        "order": f"``{macro['pins'][0]['name']}`` to ``{macro['pins'][-1]['name']}``" if macro["pins"] else "no pins",
        "properties": f"{properties} lines" if properties else "none",
        "outline": f"{size} um, class {outline.get('CLASS', 'none')}, symmetry {outline.get('SYMMETRY', 'none')}",
        "pins": f"{len(macro['pins'])} ({supplies} supply)",
        "pin shapes": f"{shapes} on {', '.join(layers)}",
        "obstructions": f"{len(macro['obstructions'])} on {len(obstruction_layers)} layers"
                        + (f" ({', '.join(obstruction_layers)})" if len(obstruction_layers) <= 4 else ""),
    }


def rst_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", "   :stub-columns: 2", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("MACRO", "REFERENCE", "CANDIDATE"),
                        help="a macro with the reference abstract and the one compared with it")
    parser.add_argument("--reference-name", default="release 1.0")
    parser.add_argument("--candidate-name", default="the 1.2 GHz grade")
    parser.add_argument("--table", help="reStructuredText table of the comparison")
    parser.add_argument("--target", default="handoff-lef-compare", help="the make target named in the table's first line")
    parser.add_argument("--examples", type=int, default=3, help="differences of each kind printed in full")
    args = parser.parse_args()

    faults = []
    rows = []
    for name, reference_path, candidate_path in args.level:
        try:
            reference, candidate = read_lef(reference_path, name), read_lef(candidate_path, name)
        except Unreadable as error:
            faults.append(f"{name}: {error}")
            continue
        found = compare(reference, candidate)
        counts = {}
        for kind, text in found:
            counts[kind] = counts.get(kind, 0) + 1
            if counts[kind] <= args.examples:
                print(f"{'DIFF' if kind in BINDING else 'note'} {name} {kind}: {text}")
        for kind, count in counts.items():
            if count > args.examples:
                print(f"{'DIFF' if kind in BINDING else 'note'} {name} {kind}: {count - args.examples} more")
        binding = sum(count for kind, count in counts.items() if kind in BINDING)
        if binding:
            faults.append(f"{name}: {binding} differences in outline, pins or pin order "
                          f"({', '.join(f'{counts[kind]} {kind}' for kind in BINDING if kind in counts)})")
        free = ", ".join(f"{counts[kind]} {kind}" for kind in FREE if kind in counts) or "none"
        print(f"abstract {name}: {binding} binding differences; may differ: {free}")

        old, new = summary(reference), summary(candidate)

        def cell(kinds):
            count = sum(counts.get(kind, 0) for kind in kinds)
            if not count:
                return "none"
            first = next(text for kind, text in found if kind in kinds)
            return f"{count}, first {first[:120]}"

        rows += [
            [f"``{name}``", "outline", old["outline"], new["outline"], cell(("units", "outline")), "must match"],
            [f"``{name}``", "pins", old["pins"], new["pins"],
             cell(("pin missing", "pin added", "pin direction", "pin use")), "must match"],
            [f"``{name}``", "pin order", old["order"], new["order"], cell(("pin order",)), "must match"],
            [f"``{name}``", "pin shapes", old["pin shapes"], new["pin shapes"], cell(("pin shape",)), "must match"],
            [f"``{name}``", "pin properties", old["properties"], new["properties"], cell(("pin property",)), "may differ"],
            [f"``{name}``", "obstructions", old["obstructions"], new["obstructions"], cell(("obstruction",)),
             "may differ"],
        ]

    if args.table and not faults:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        sources = "; ".join(f"``{reference}`` against ``{candidate}``" for _, reference, candidate in args.level)
        first = (f".. Generated by flow/handoff/compare_lef.py (make {args.target}) from the abstracts of "
                 f"{args.reference_name} and {args.candidate_name} ({sources}); generated at commit "
                 f"{commit or 'unknown'}. Do not edit.\n\n")
        caption = (f"Abstracts of {args.candidate_name} against {args.reference_name}: outline, pins and pin order "
                   f"must match for a drop-in replacement, obstructions may differ")
        header = ["Level", "Aspect", args.reference_name[0].upper() + args.reference_name[1:],
                  args.candidate_name[0].upper() + args.candidate_name[1:], "Differences", "Rule"]
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text(first + rst_table(caption, header, rows))
        print(f"{args.table}: written")

    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"abstract comparison: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
