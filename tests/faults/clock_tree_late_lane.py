# Deliberate test fault: delays the clock of one lane instance by a chain of buffers in a copy of the top netlist.
import re
import sys

source, target, lane, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
instance = re.search(r"\b%s\s*\((.*?)\);" % re.escape(lane), text, re.S)
if not instance:
    sys.exit(f"no instance {lane} in {source}")
pin = re.search(r"\.clk\s*\(\s*([^)\s]+)\s*\)", instance.group(1))
if not pin:
    sys.exit(f"{lane} has no clk connection")
clock = pin.group(1)
nets = [f"fault_clock_{step}" for step in range(count + 1)]
body = instance.group(1).replace(pin.group(0), f".clk({nets[-1]})")
text = text[:instance.start(1)] + body + text[instance.end(1):]
cells = [f"  wire {net};" for net in nets[1:]]
for step in range(count):
    source_net = clock if step == 0 else nets[step]
    cells.append(f"  BUFx2_ASAP7_75t_R fault_clock_buffer_{step} (.A({source_net}), .Y({nets[step + 1]}));")
end = text.rindex("endmodule")
open(target, "w").write(text[:end] + "\n".join(cells) + "\n" + text[end:])
