# Deliberate test fault: in a copy of a netlist, ties low the scan enable (enable) or the scan input (cut) of one scan flop.
import re
import sys

source, target, mode, number = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
flops = list(re.finditer(r"\bSDFHx\d_ASAP7_75t_[A-Z]+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
if len(flops) <= number:
    sys.exit(f"{source} has {len(flops)} scan flops")
flop = flops[number]
pin = {"enable": "SE", "cut": "SI"}[mode]
pins, found = re.subn(r"\.%s\s*\([^)]*\)" % pin, f".{pin}(1'b0)", flop.group(2))
if found != 1:
    sys.exit(f"{flop.group(1)} has no {pin} connection")
open(target, "w").write(text[:flop.start(2)] + pins + text[flop.end(2):])
print(f"{pin} of {flop.group(1)} tied low")
