"""Lists and compares the timing arcs of a block's Liberty view."""

import argparse
import re
import sys


def groups(text):
    """Yields (name, argument, body) of each top-level group in text."""
    position = 0
    header = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = header.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def read_arcs(path):
    """{pin: {(related pin, timing type, early or late): {table: [values]}}} of the library's one cell."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    libraries = list(groups(text))
    if len(libraries) != 1 or libraries[0][0] != "library":
        sys.exit(f"{path}: no single library group")
    cells = [group for group in groups(libraries[0][2]) if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"{path}: {len(cells)} cells, one expected")
    arcs = {}

    def pins(body):
        for kind, name, inner in groups(body):
            if kind == "bus":
                yield from pins(inner)
            elif kind == "pin":
                yield name, inner

    for name, body in pins(cells[0][2]):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs[name] = {"direction": direction.group(1) if direction else "", "arcs": {}}
        for kind, _, timing in groups(body):
            if kind != "timing":
                continue
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            role = re.search(r"timing_type\s*:\s*(\w+)", timing)
            # the early tables are the ones with an sdf_cond
            side = "early" if "sdf_cond" in timing else "late"
            key = (related.group(1) if related else "", role.group(1) if role else "combinational", side)
            tables = {}
            for table, _, values in groups(timing):
                found = re.search(r'values\s*\((.*?)\)\s*;', values, re.S)
                if found:
                    tables[table] = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", found.group(1))]
            arcs[name]["arcs"][key] = tables
    return arcs


def missing_arcs(arcs, patterns):
    """Ports that match a pattern and lack the arcs that a clocked port needs."""
    faults = []
    for pattern in patterns:
        matched = [name for name in arcs if re.fullmatch(pattern, name)]
        if not matched:
            faults.append(f"{pattern}: no such pin")
        for name in matched:
            roles = {key[1] for key in arcs[name]["arcs"]}
            need = {"setup_rising", "hold_rising"} if arcs[name]["direction"] == "input" else {"rising_edge"}
            if not need <= roles:
                faults.append(f"{name}: {' and '.join(sorted(need - roles))} missing")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("--ports", nargs="*", default=[], help="pins, as regular expressions, that must keep clocked arcs")
    parser.add_argument("--against", help="another view of the block, whose arcs are compared")
    parser.add_argument("--only", nargs="*", default=[], help="with --against, compare only pins that match none of these")
    args = parser.parse_args()

    arcs = read_arcs(args.lib)
    status = 0
    count = sum(len(pin["arcs"]) for pin in arcs.values())
    print(f"{args.lib}: {len(arcs)} pins, {count} timing groups")
    bare = sorted(name for name, pin in arcs.items() if not pin["arcs"])
    if bare:
        print(f"pins without timing: {len(bare)} ({', '.join(bare[:8])})")

    for fault in missing_arcs(arcs, args.ports):
        print(f"FAIL: {fault}")
        status = 1
    if args.ports and not status:
        print(f"clocked arcs on every pin of {', '.join(args.ports)}")

    if args.against:
        other = read_arcs(args.against)
        skip = [re.compile(pattern) for pattern in args.only]
        worst = (0.0, "")
        changed = []
        for name in sorted(set(arcs) | set(other)):
            if any(pattern.fullmatch(name) for pattern in skip):
                continue
            mine = arcs.get(name, {"arcs": {}})["arcs"]
            theirs = other.get(name, {"arcs": {}})["arcs"]
            if set(mine) != set(theirs):
                changed.append(f"{name}: groups {sorted(set(mine) ^ set(theirs))}")
                continue
            for key, tables in mine.items():
                for table, values in tables.items():
                    before = theirs[key].get(table)
                    if before is None or len(before) != len(values):
                        changed.append(f"{name}: table {table} of {key}")
                        continue
                    gap = max(abs(a - b) for a, b in zip(values, before))
                    if gap > worst[0]:
                        worst = (gap, f"{name} {key[1]} {key[2]} {table}")
        print(f"against {args.against}: {len(changed)} pins with other groups, largest table change {worst[0]:.3f} "
              f"{'(' + worst[1] + ')' if worst[1] else ''}")
        for line in changed[:10]:
            print(f"  {line}")
        if changed:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
