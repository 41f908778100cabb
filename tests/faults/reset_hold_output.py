# Deliberate test fault: in a copy of a netlist, the register behind an output port loads its own value, so reset never reaches it.
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
cells = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))


def pins(cell):
    return dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", cell.group(3)))


drivers = {}
for cell in cells:
    for pin, net in pins(cell).items():
        if pin in {"Y", "QN", "Q"}:
            drivers[net] = cell

# back from the port through buffers and inverters to the register
net = port
for _ in range(32):
    cell = drivers.get(net)
    if cell is None:
        sys.exit(f"{port} is not driven through cells in {source}")
    if re.match(r"(SDF|DFF)\w*_ASAP7_75t_", cell.group(1)):
        break
    if not re.match(r"(BUF|HB|INV)\w*_ASAP7_75t_", cell.group(1)):
        sys.exit(f"{port} reaches {cell.group(1)} {cell.group(2)} before a register")
    net = pins(cell)["A"]
else:
    sys.exit(f"no register behind {port}")

connections = pins(cell)
if "QN" not in connections or "D" not in connections:
    sys.exit(f"{cell.group(2)} has no QN and D pins")
body = re.sub(r"\.D\s*\([^)]*\)", ".D(fault_hold)", cell.group(3))
loop = f" wire fault_hold;\n INVx1_ASAP7_75t_R fault_hold_inverter (.A({connections['QN']} ), .Y(fault_hold));\n"
text = text[:cell.start(3)] + body + text[cell.end(3):]
end = text.rindex("endmodule")
open(target, "w").write(text[:end] + loop + text[end:])
print(f"{cell.group(2)} behind {port} holds its value")
