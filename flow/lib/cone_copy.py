#!/usr/bin/env python3
"""Writes the OpenROAD commands that copy the fan-in cones of the named registers from a new netlist into a
routed database. The cones end at registers, clock gates, macros and ports, whose names the database shares
with the netlist; gate and net names are new. The commands are sourced by flow/lib/eco.tcl's session."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    start = text.index(");", text.index("module")) + 2
    body = text[start:text.index("endmodule")]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(pins)})
    return instances


def read_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def tcl(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="one register a line; ':data' and the like are dropped")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ends", required=True, help="regular expression of the masters at which a cone ends")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    directions = read_directions(args.lef)
    ends = re.compile(args.ends)
    registers = [line.split()[0].split(":")[0] for line in open(args.registers) if line.strip()]
    if not registers:
        sys.exit("cone_copy: no register to change")

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit("cone_copy: no LEF for %s (%s)" % (master, name))
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    # cones, from each register's data pin back to the first register, gate, macro or port
    cone = []
    in_cone = set()
    leaves = {}
    for register in registers:
        if register not in instances:
            sys.exit("cone_copy: %s is not in the new netlist" % register)
        stack = [instances[register][1][args.data_pin]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                leaves[net] = ("port", net)
                continue
            name, pin = driver
            master, pins = instances[name]
            if ends.search(master):
                leaves[net] = ("pin", name, pin)
                continue
            if name not in in_cone:
                in_cone.add(name)
                cone.append(name)
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "INPUT":
                    stack.append(input_net)

    # names in the database
    cells = {name: "%sc%d" % (args.prefix, index) for index, name in enumerate(cone)}
    # a gate's output that only gates outside the cones read stays open
    used = set(instances[register][1][args.data_pin] for register in registers)
    for name in cone:
        master, pins = instances[name]
        used.update(net for pin, net in pins.items() if directions[master].get(pin) == "INPUT")
    nets = {}
    for net in sorted(used - set(leaves)):
        nets[net] = "%sn%d" % (args.prefix, len(nets))

    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set new_cells {}", ""]
    lines.append("# nets at the cones' ends, taken from the database")
    lines.append("set leaf [dict create]")
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "port":
            lines.append("dict set leaf %s [eco_port_net %s]" % (tcl(net), tcl(leaf[1])))
        else:
            lines.append("dict set leaf %s [eco_pin_net %s %s]" % (tcl(net), tcl(leaf[1]), leaf[2]))
    lines.append("")
    lines.append("# the cones' own nets and gates")
    for net, new in nets.items():
        lines.append("dict set leaf %s [odb::dbNet_create $block %s]" % (tcl(net), new))
    for name in cone:
        master, pins = instances[name]
        lines.append("set inst [eco_add_cell $block $db %s %s]" % (master, cells[name]))
        lines.append("lappend new_cells $inst")
        for pin, net in sorted(pins.items()):
            if net in leaves or net in nets:
                lines.append("[$inst findITerm %s] connect [dict get $leaf %s]" % (pin, tcl(net)))
    lines.append("")
    lines.append("# the changed registers take their new cones")
    for register in registers:
        net = instances[register][1][args.data_pin]
        lines.append("eco_reconnect %s %s [dict get $leaf %s]" % (tcl(register), args.data_pin, tcl(net)))
    open(args.out, "w").write("\n".join(lines) + "\n")

    masters = {}
    for name in cone:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    with open(args.summary, "w") as summary:
        summary.write("registers\t%d\n" % len(registers))
        summary.write("cells\t%d\n" % len(cone))
        summary.write("nets\t%d\n" % len(nets))
        summary.write("ends\t%d\n" % len(leaves))
        for master, count in sorted(masters.items()):
            summary.write("master\t%s\t%d\n" % (master, count))
    print("cone_copy: %d registers, %d cells, %d nets, %d ends" % (len(registers), len(cone), len(nets), len(leaves)))


if __name__ == "__main__":
    main()
