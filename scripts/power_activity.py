import argparse
import re
import sys

REGISTER_CELLS = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)\w*")
CLOCK_GATE_CELLS = re.compile(r"^ICG\w*")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_(_\d+)?$")
SAIF_HEADER = re.compile(r'^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE)\b.*\)$')
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)$")
SAIF_INSTANCE = re.compile(r"^\(INSTANCE (\S+)$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)(?: \(IG \d+\))?\)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path, scope):
    nets = {}
    stack = []
    duration = None
    depth = 0
    with open(path) as saif:
        for number, raw in enumerate(saif, 1):
            line = raw.strip()
            if not line:
                continue
            if line in ("(SAIFILE", "(NET", "(PORT"):
                depth += 1
                continue
            if line == ")":
                depth -= 1
                if stack and depth < stack[-1][0]:
                    stack.pop()
                continue
            match = SAIF_DURATION.match(line)
            if match:
                duration = int(match.group(1))
                continue
            if SAIF_HEADER.match(line):
                continue
            match = SAIF_INSTANCE.match(line)
            if match:
                depth += 1
                stack.append((depth, unescape(match.group(1))))
                continue
            match = SAIF_NET.match(line)
            if match:
                path_names = [name for _, name in stack]
                if path_names[:len(scope)] == scope:
                    name = ".".join(path_names[len(scope):] + [unescape(match.group(1))])
                    nets[name] = tuple(int(match.group(index)) for index in (2, 3, 4, 5))
                continue
            raise Failure(f"{path}:{number}: activity line not understood: {line[:120]}")
    if duration is None:
        raise Failure(f"{path}: no DURATION")
    if not nets:
        raise Failure(f"{path}: nothing under the scope {'.'.join(scope)}")
    return duration, nets


def bus_bits(declaration):
    match = re.match(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", declaration, re.S)
    direction, high, low, names = match.groups()
    bits = []
    for name in names.split(","):
        name = name.strip()
        if high is None:
            bits.append(name)
            continue
        step = 1 if int(high) >= int(low) else -1
        bits += [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
    return direction, bits


def read_netlist(path, top):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise Failure(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    cells = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            direction, bits = bus_bits(statement)
            for bit in bits:
                ports[bit] = direction
            continue
        if word in KEYWORDS:
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: statement not understood: {statement[:120]}")
        cell, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        cells[name] = (cell, set(re.findall(r"\.(\w+)\s*\(", connections)))
    return ports, cells


def state(activity, inverted):
    low, high, unknown, toggles = activity
    return (high, low, unknown, toggles) if inverted else activity


def saif_net(name, activity):
    low, high, unknown, toggles = activity
    return f"({escape(name)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))"


def map_activity(arguments):
    scope = arguments.scope.split(".")
    duration, nets = read_saif(arguments.saif, scope)
    ports, cells = read_netlist(arguments.netlist, arguments.top)

    port_lines = [saif_net(port, nets[port]) for port in sorted(ports) if port in nets]
    missing_ports = sorted(port for port in ports if port not in nets)

    # registers, by the RTL name that synthesis keeps before the cell-type suffix
    register_lines = []
    registers = 0
    missing_registers = []
    for name, (cell, pins) in sorted(cells.items()):
        if not REGISTER_CELLS.match(cell):
            continue
        registers += 1
        key = REGISTER_SUFFIX.sub("", name)
        output = "QN" if "QN" in pins else "Q"
        if key not in nets:
            missing_registers.append(name)
            continue
        register_lines.append((name, [saif_net(output, state(nets[key], output == "QN"))]))

    # clock gates and macros keep their RTL instance name, so every pin maps by name; a clock gate copied for a
    # part of the clock tree carries a suffix after that name, and the same enable and clock
    parents = {key.rpartition(".")[0] for key in nets}
    instance_lines = []
    instances = 0
    for name, (cell, pins) in sorted(cells.items()):
        if REGISTER_CELLS.match(cell) or not (CLOCK_GATE_CELLS.match(cell) or cell in arguments.macro):
            continue
        instances += 1
        source = name
        if source not in parents and CLOCK_GATE_CELLS.match(cell):
            source = re.sub(r"_[A-Za-z0-9]+$", "", name)
        found = [saif_net(pin, nets[f"{source}.{pin}"]) for pin in sorted(pins) if f"{source}.{pin}" in nets]
        prefix = source + "."
        bits = sorted(key[len(prefix):] for key in nets if key.startswith(prefix))
        found += [saif_net(bit, nets[prefix + bit]) for bit in bits if "[" in bit and bit.split("[")[0] in pins]
        if found:
            instance_lines.append((name, found))

    with open(arguments.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        out.write(f'(DESIGN "{arguments.top}")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n')
        out.write(f"(INSTANCE {arguments.top}\n(NET\n")
        out.write("\n".join(port_lines) + "\n)\n")
        for name, lines in register_lines + instance_lines:
            out.write(f"(INSTANCE {escape(name)}\n(PORT\n" + "\n".join(lines) + "\n)\n)\n")
        out.write(")\n)\n")

    matched = registers - len(missing_registers)
    share = 100.0 * matched / registers if registers else 0.0
    summary = [
        f"window_ns\t{duration / 1000:.1f}",
        f"registers\t{registers}",
        f"registers_matched\t{matched}",
        f"registers_matched_pct\t{share:.2f}",
        f"ports\t{len(ports)}",
        f"ports_matched\t{len(ports) - len(missing_ports)}",
        f"cell_instances\t{instances}",
        f"cell_instances_matched\t{len(instance_lines)}",
    ]
    with open(arguments.report, "w") as report:
        report.write("\n".join(summary) + "\n")
        for name in missing_registers:
            report.write(f"unmatched_register\t{name}\n")
        for name in missing_ports:
            report.write(f"unmatched_port\t{name}\n")
    print(f"activity: {matched} of {registers} registers ({share:.1f} %), {len(ports) - len(missing_ports)} of "
          f"{len(ports)} ports, {len(instance_lines)} of {instances} clock gates and macros over {duration / 1000:.1f} ns")
    for name in missing_registers[:10]:
        print(f"  no activity for register {name}")
    if registers == 0 or share < arguments.min_share:
        raise Failure(f"{share:.1f} % of registers matched, {arguments.min_share} % needed")


def window(arguments):
    # the bench ends the run itself, so this second top only cuts it at the end of the window
    module = """module power_window;
  longint unsigned end_ps;

  initial begin
    if (!$value$plusargs("power_end_ps=%d", end_ps)) $fatal(1, "power_end_ps is not set");
    #(end_ps * 1ps);
    $finish;
  end
endmodule
"""
    with open(arguments.out, "w") as out:
        out.write(module)


def frames(arguments):
    figures = {}
    with open(arguments.log) as log:
        for line in log:
            match = re.match(r"^FIGURE (frames_start_ns|frames_end_ns) ([0-9.]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"frames_start_ns", "frames_end_ns"}:
        raise Failure(f"{arguments.log}: no frames window")
    if figures["frames_end_ns"] <= figures["frames_start_ns"]:
        raise Failure(f"{arguments.log}: empty frames window")
    print(round(figures["frames_start_ns"] * 1000), round(figures["frames_end_ns"] * 1000))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window")
    command.add_argument("out")
    command.set_defaults(run=window)

    command = commands.add_parser("frames")
    command.add_argument("log")
    command.set_defaults(run=frames)

    command = commands.add_parser("map")
    command.add_argument("--saif", required=True)
    command.add_argument("--scope", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--macro", action="append", default=[])
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--min-share", type=float, default=95.0)
    command.set_defaults(run=map_activity)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (Failure, OSError) as error:
        print(f"activity: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
