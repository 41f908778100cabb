# Deliberate test fault: turns one lane's return registers into inverters in a copy of the top netlist, a stage short.
import re
import sys

source, target, pattern = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
flop = re.compile(r"\b(?:DFFHQN|SDFH)x\d_ASAP7_75t_[A-Z]+\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
count = 0


def inverter(match):
    global count
    name, pins = match.groups()
    if pattern not in name:
        return match.group(0)
    data = re.search(r"\.D\s*\(([^)]*)\)", pins).group(1)
    output = re.search(r"\.QN\s*\(([^)]*)\)", pins).group(1)
    count += 1
    return f"INVx1_ASAP7_75t_R {name} (.A({data}), .Y({output}));"


text = flop.sub(inverter, text)
if not count:
    sys.exit(f"no register matches {pattern} in {source}")
open(target, "w").write(text)
print(f"{count} registers of {pattern} made inverters")
