import argparse
import re
import sys

BANKS = [f"u_state_buffer.g_bank[{bank}].u_bank" for bank in range(8)]
TABLES = [f"u_lane{lane}.u_stress_lookup.g_table[{index}].u_table" for lane in range(4) for index in range(3)]
GROUPS = [("state buffer banks", BANKS), ("stress tables", TABLES)]

WINDOW_LINE = re.compile(r"^CYCLES window (\d+) (\d+)$")
TOTAL_LINE = re.compile(r"^CYCLES total (\d+) (\d+) (\d+) (\d+)$")
MEMORY_LINE = re.compile(r"^CYCLES memory (\S+) (\d+) (\d+)$")
FIGURE_LINE = re.compile(r"^FIGURE (frames_start_ns|frames_end_ns) ([0-9.]+)$")


class Failure(Exception):
    pass


def read_frames(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = FIGURE_LINE.match(line.strip())
            if match:
                if match.group(1) in figures:
                    raise Failure(f"{path}: {match.group(1)} printed twice")
                figures[match.group(1)] = round(float(match.group(2)) * 1000)
    for name in ("frames_start_ns", "frames_end_ns"):
        if name not in figures:
            raise Failure(f"{path}: no FIGURE {name}")
    if figures["frames_end_ns"] <= figures["frames_start_ns"]:
        raise Failure(f"{path}: empty frames window")
    return figures["frames_start_ns"], figures["frames_end_ns"]


def read_cycles(path):
    window = None
    total = None
    memories = {}
    verdict = False
    with open(path) as log:
        for number, raw in enumerate(log, 1):
            line = raw.strip()
            if line == "BENCH PASS":
                verdict = True
            if not line.startswith("CYCLES"):
                continue
            match = WINDOW_LINE.match(line)
            if match:
                if window:
                    raise Failure(f"{path}:{number}: second window line")
                window = (int(match.group(1)), int(match.group(2)))
                continue
            match = TOTAL_LINE.match(line)
            if match:
                if total:
                    raise Failure(f"{path}:{number}: second total line")
                total = dict(zip(("busy", "idle", "taken", "unknown"), (int(value) for value in match.groups())))
                continue
            match = MEMORY_LINE.match(line)
            if match:
                name = match.group(1)
                if name in memories:
                    raise Failure(f"{path}:{number}: {name} counted twice")
                memories[name] = (int(match.group(2)), int(match.group(3)))
                continue
            raise Failure(f"{path}:{number}: line not understood: {line[:120]}")
    if not verdict:
        raise Failure(f"{path}: no BENCH PASS")
    if window is None:
        raise Failure(f"{path}: no window line")
    if total is None:
        raise Failure(f"{path}: no total line")
    return window, total, memories


def check(arguments, window, total, memories):
    frames = read_frames(arguments.frames)
    if window != frames:
        raise Failure(f"counted over {window[0]} ps to {window[1]} ps, but the frames window of "
                      f"{arguments.frames} is {frames[0]} ps to {frames[1]} ps")
    own = read_frames(arguments.cycles)
    if own != frames:
        raise Failure(f"the counting run's own frames window {own[0]} ps to {own[1]} ps differs from the first run's")

    if total["busy"] == 0 or total["idle"] == 0:
        raise Failure(f"{total['busy']} busy and {total['idle']} idle cycles; both must be counted")
    if total["unknown"]:
        raise Failure(f"{total['unknown']} cycles with pix_in_valid or an access enable unknown")

    # every rising edge in the window is counted once
    cycles = total["busy"] + total["idle"]
    expected = (window[1] - window[0]) / (arguments.period_ns * 1000)
    if abs(cycles - expected) > 1:
        raise Failure(f"{cycles} cycles counted, {expected:.1f} edges of {arguments.period_ns} ns in the window")

    names = BANKS + TABLES
    missing = [name for name in names if name not in memories]
    if missing:
        raise Failure(f"no counts for {', '.join(missing)}")
    extra = sorted(set(memories) - set(names))
    if extra:
        raise Failure(f"counts for unknown memories {', '.join(extra)}")
    for name, (busy, idle) in memories.items():
        if busy > total["busy"] or idle > total["idle"]:
            raise Failure(f"{name}: {busy} and {idle} accesses exceed the {total['busy']} busy and "
                          f"{total['idle']} idle cycles")


def figures(busy_accesses, idle_accesses, total, idle_share):
    # a gated clock pin saves E in every cycle without an access
    per_busy = busy_accesses / total["busy"]
    per_idle = idle_accesses / total["idle"]
    cycles = total["busy"] + total["idle"]
    own_share = total["idle"] / cycles
    busy_saving = total["busy"] - busy_accesses
    idle_saving = total["idle"] - idle_accesses
    saving = busy_saving + idle_saving
    return [
        per_busy,
        per_idle,
        100.0 * (busy_accesses + idle_accesses) / cycles,
        100.0 * busy_saving / saving if saving else 0.0,
        100.0 * idle_saving / saving if saving else 0.0,
        (1 - own_share) * (1 - per_busy) + own_share * (1 - per_idle),
        (1 - idle_share) * (1 - per_busy) + idle_share * (1 - per_idle),
    ]


def cells(values):
    return [f"{values[0]:.3f}", f"{values[1]:.3f}", f"{values[2]:.1f}", f"{values[3]:.1f}", f"{values[4]:.1f}",
            f"{values[5]:.3f}", f"{values[6]:.3f}"]


def write_table(arguments, window, total, memories):
    cycles = total["busy"] + total["idle"]
    own_share = 100.0 * total["idle"] / cycles
    idle_share = arguments.idle_share / 100.0
    rows = []
    for group, names in GROUPS:
        for name in names:
            busy, idle = memories[name]
            rows.append([f"``{name}``"] + cells(figures(busy, idle, total, idle_share)))
        busy = sum(memories[name][0] for name in names) / len(names)
        idle = sum(memories[name][1] for name in names) / len(names)
        rows.append([f"{group}, mean of {len(names)}"] + cells(figures(busy, idle, total, idle_share)))

    header = ["Memory", "Accesses per busy cycle", "Accesses per idle cycle", "Cycles with access (%)",
              "Saving in busy cycles (%)", "Saving in idle cycles (%)",
              f"Saving at {own_share:.2f} % idle (E per cycle)", f"Saving at {arguments.idle_share:g} % idle (E per cycle)"]
    lines = [
        f".. Generated by scripts/power_cycles.py (make power-cycles) from the workload's simulation of the RTL of "
        f"{arguments.design} and the count of scripts/power_cycles.sv over the frames window. Do not edit.",
        "",
        f"The window is the testbench's frames window, from {window[0] / 1000:.1f} ns to {window[1] / 1000:.1f} ns, "
        f"and a cycle is a rising clock edge inside it. A cycle is busy when ``pix_in_valid`` is high at that edge "
        f"and idle otherwise. The workload has {total['busy']} busy and {total['idle']} idle cycles "
        f"({own_share:.2f} % idle), and the pixel input took a transfer in {total['taken']} of the busy ones. "
        f"A memory is accessed in a cycle when its wrapper's ``ce`` is high at that edge. A clock gate on a memory "
        f"whose clock pin draws E per edge saves E in every cycle without an access, and that saving is split below "
        f"by busy and idle cycles and given per cycle at the workload's idle share and at "
        f"{arguments.idle_share:g} % idle.",
        "",
        ".. list-table:: Accesses of each memory in the workload's busy and idle cycles, and the saving of its clock gate",
        "   :header-rows: 1",
        "   :stub-columns: 1",
        "",
    ]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")

    print(f"cycles: {total['busy']} busy, {total['idle']} idle ({own_share:.2f} % idle) over "
          f"{window[0]} ps to {window[1]} ps; table {arguments.table}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", required=True)
    parser.add_argument("--cycles", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--idle-share", type=float, default=6.4)
    parser.add_argument("--design", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()
    try:
        if not 0.0 <= arguments.idle_share <= 100.0:
            raise Failure(f"idle share {arguments.idle_share} % is not a percentage")
        window, total, memories = read_cycles(arguments.cycles)
        check(arguments, window, total, memories)
        write_table(arguments, window, total, memories)
    except (Failure, OSError) as error:
        print(f"cycles: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
