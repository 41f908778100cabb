# Deliberate test fault: moves two cells in five of a copy of the lane netlist to the SLVT flavor, past the limit.
import re
import sys

source, target = sys.argv[1:3]
count = 0


def flavor(match):
    global count
    count += 1
    return match.group(1) + ("SL" if count % 5 < 2 else match.group(2))


text = re.sub(r"(_ASAP7_75t_)(R|L|SL)\b", flavor, open(source).read())
open(target, "w").write(text)
