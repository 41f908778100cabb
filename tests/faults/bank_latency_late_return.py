# Deliberate test fault: in a copy of the top netlist, one more register stage on every rd_data bit of one lane instance.
import re
import sys

source, target, lane = sys.argv[1:4]
text = open(source).read()
instance = re.search(r"\b%s\s*\((.*?)\);" % re.escape(lane), text, re.S)
if not instance:
    sys.exit(f"no instance {lane} in {source}")
clock = re.search(r"\.clk\s*\(\s*([^)\s]+)\s*\)", instance.group(1))
data = re.search(r"\.rd_data\s*\(\s*\{(.*?)\}\s*\)", instance.group(1), re.S)
if not clock or not data:
    sys.exit(f"{lane} has no clk or no rd_data bus")

# each bit through a flop and an inverter, the flop driving only its inverted output
nets = [net.strip() for net in data.group(1).split(",")]
cells = []
late = []
for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
    stored, delayed = f"fault_return_qn_{bit}", f"fault_return_{bit}"
    cells += [f" wire {stored};", f" wire {delayed};",
              f" DFFHQNx1_ASAP7_75t_R fault_return_flop_{bit} (.CLK({clock.group(1)} ), .D({net} ), .QN({stored}));",
              f" INVx1_ASAP7_75t_R fault_return_inverter_{bit} (.A({stored}), .Y({delayed}));"]
    late.append(delayed)
body = instance.group(1)[:data.start(1)] + ", ".join(late) + instance.group(1)[data.end(1):]
text = text[:instance.start(1)] + body + text[instance.end(1):]
end = text.rindex("endmodule")
open(target, "w").write(text[:end] + "\n".join(cells) + "\n" + text[end:])
print(f"{len(late)} rd_data bits of {lane} one register later")
