"""Writes a copy of an abstract with the first signal pin moved along its edge, or with the first two signal pins
swapped in order, for the comparison's fault runs."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--step", type=float, default=0.192, help="um along the edge")
parser.add_argument("--swap", action="store_true", help="swap the first two signal pins instead")
args = parser.parse_args()

text = Path(args.lef).read_text()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
pin = re.search(r"^\s*PIN\s+(\S+)\n(?:(?!\s*END\s).*\n)*?\s*USE SIGNAL ;\n(?:.*\n)*?\s*END \1\n", text, re.M)
if not size or not pin:
    raise SystemExit(f"{args.lef}: no SIZE or no signal pin")
width = float(size.group(1))
block = pin.group(0)

if args.swap:
    second = re.compile(pin.re.pattern, re.M).search(text, pin.end())
    if not second or second.start() != pin.end():
        raise SystemExit(f"{args.lef}: the first signal pin has no signal pin right behind it")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:pin.start()] + second.group(0) + block + text[second.end():])
    print(f"{args.out}: pins {pin.group(1)} and {second.group(1)} swapped")
    raise SystemExit(0)


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    if x1 <= 0 or x2 >= width:
        y1, y2 = y1 + args.step, y2 + args.step
    else:
        x1, x2 = x1 + args.step, x2 + args.step
    return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"


shifted = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", moved, block)
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text[:pin.start()] + shifted + text[pin.end():])
print(f"{args.out}: pin {pin.group(1)} moved by {args.step:g} um along its edge")
