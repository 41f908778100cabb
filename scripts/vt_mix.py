#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# taps, fillers and decaps carry a flavor too, but hold no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def verilog_cells(path, module):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    bodies = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        bodies[match.group(1)] = match.group(2)
    if module not in bodies:
        raise ValueError(f"{path} has no module {module}")
    masters = collections.Counter()
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter"}
    for statement in bodies[module].split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", statement)
        if match and match.group(1) not in keywords:
            masters[match.group(1)] += 1
    return masters


def def_cells(path):
    masters = collections.Counter()
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            inside = False
        elif inside and words[0] == "-" and len(words) >= 3:
            masters[words[2]] += 1
    if not masters:
        raise ValueError(f"{path} has no components")
    return masters


def read_cells(path, module):
    if not os.path.isfile(path):
        raise ValueError(f"missing input {path}")
    if path.endswith(".def"):
        return def_cells(path)
    return verilog_cells(path, module)


def split_flavors(masters, lane_module):
    flavors = collections.Counter()
    lanes = 0
    others = collections.Counter()
    for master, count in masters.items():
        match = FLAVOR.search(master)
        if master == lane_module:
            lanes += count
        elif match and not PHYSICAL.match(master):
            flavors[match.group(1)] += count
        elif not match:
            others[master] += count
    return flavors, lanes, others


def share_line(name, flavors, limit):
    total = sum(flavors.values())
    if not total:
        raise ValueError(f"{name} holds no standard cells")
    slvt = flavors.get("SL", 0)
    share = 100.0 * slvt / total
    parts = ", ".join(f"{NAMES.get(flavor, flavor)} {count}" for flavor, count in sorted(flavors.items()))
    verdict = "over the limit" if share > limit else "within the limit"
    return share <= limit, f"{name}: {total} cells, SLVT {share:.1f}% ({parts}), {verdict} of {limit:g}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--lane-module", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True)
    options = parser.parse_args()

    passed = True
    try:
        lane_flavors, _, lane_others = split_flavors(read_cells(options.lane, options.lane_module), options.lane_module)
        top_flavors, lanes, top_others = split_flavors(read_cells(options.top, options.top_module), options.lane_module)
        if lanes != options.lanes:
            raise ValueError(f"{options.top} places {lanes} instances of {options.lane_module}, {options.lanes} expected")

        whole = collections.Counter(top_flavors)
        for flavor, count in lane_flavors.items():
            whole[flavor] += lanes * count

        for name, flavors, others in [
            (f"{options.lane_module} ({options.lane})", lane_flavors, lane_others),
            (f"{options.top_module} own cells ({options.top})", top_flavors, top_others),
            (f"whole design, {options.top_module} and {lanes} x {options.lane_module}", whole, {}),
        ]:
            within, line = share_line(name, flavors, options.limit)
            passed &= within
            print(("" if within else "FAIL: ") + line)
            if others:
                print("  not counted: " + ", ".join(f"{master} {count}" for master, count in sorted(others.items())))
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL: {error}")
        passed = False

    print("vt mix: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
