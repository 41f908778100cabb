#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

LANE_GROUPS = ["read request", "read return", "write-back", "pixel in", "pixel out", "configuration", "reset and scan"]
TOP_GROUPS = ["pixel input", "pixel output", "fill", "drain", "reset", "scan"]
LANES = [f"u_lane{index}" for index in range(4)]
BANKS = list(range(8))
CHAINS = 8
LEVELS = ["isc_top", "isc_lane"]

CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) flops \((\S+) (\d+) from its (\S+), (\S+) (\d+)\), (inverting|upright)$")


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


def signed(value):
    return f"{value:+.1f}"


def repository_path(path):
    """The path as the repository names it; a path outside it is never written into a table."""
    relative = os.path.normpath(path)
    if os.path.isabs(relative) or relative.startswith(".."):
        return None
    return relative


def session_verdict(stem, name):
    """A session counts only with its own last line, which a crash or a time-out never writes."""
    report = stem + ".rpt"
    if not os.path.isfile(report):
        raise InputError(f"{report} is missing")
    lines = open(report).read().split("\n")
    lines = [line for line in lines if line]
    if not lines or lines[-1] not in (f"{name}: PASS", f"{name}: FAIL"):
        raise InputError(f"{report} does not end with the verdict of {name}")
    stopped = [line for line in lines if line.startswith("FAIL: stopped")]
    if stopped:
        raise InputError(f"{report}: {stopped[0]}")
    return lines[-1].endswith("PASS"), [line for line in lines if line.startswith("FAIL:")]


def read_boundary(folder, corner):
    stem = os.path.join(folder, corner)
    passed, failures = session_verdict(stem, f"boundary slack {corner}")
    if not passed:
        raise InputError(f"boundary slack {corner} failed: {'; '.join(failures)}")
    path = stem + ".tsv"
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    data = {"lane": {}, "top": {}, "budget": [], "top_budget": [], "top_line": []}
    ended = False
    for number_, line in enumerate(open(path).read().split("\n"), 1):
        if not line:
            continue
        where = f"{path}:{number_}"
        if ended:
            raise InputError(f"{where}: text after the end line")
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("corner", "mode", "period", "reference", "crossing") and len(fields) == 2:
            data[kind] = fields[1] if kind in ("corner", "mode") else number(fields[1], where)
        elif kind == "top_line" and len(fields) == 4:
            data["top_line"].append(fields[1:])
        elif kind == "budget" and len(fields) == 7:
            group, direction, delay, hold, line_max, line_min = fields[1:]
            data["budget"].append((group, direction, number(delay, where), number(hold, where), line_max, line_min))
        elif kind == "top_budget" and len(fields) == 7:
            group, direction, delay, hold, line_max, line_min = fields[1:]
            data["top_budget"].append((group, direction, number(delay, where), number(hold, where), line_max, line_min))
        elif kind == "lane" and len(fields) == 17:
            group, lane, bits, timed = fields[1:5]
            values = fields[5:]
            keys = ["setup_lane", "setup_top", "setup_flat", "hold_lane", "hold_top", "hold_flat"]
            data["lane"][(group, lane)] = dict(
                bits=int(bits), timed=int(timed),
                **{key: (number(values[2 * index], where), values[2 * index + 1]) for index, key in enumerate(keys)})
        elif kind == "top" and len(fields) == 12:
            group, bits, timed, setup, setup_port, hold, hold_port, registers, mean, low, high = fields[1:12]
            data["top"][group] = dict(bits=int(bits), timed=int(timed), setup=number(setup, where),
                                      hold=number(hold, where), registers=int(registers), mean=number(mean, where),
                                      low=number(low, where), high=number(high, where))
            data["top"][group]["ports"] = (setup_port, hold_port)
        elif kind == "registers" and len(fields) == 5:
            data["registers"] = [number(value, where) for value in fields[1:]]
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise InputError(f"{where}: line not understood: {line[:80]}")
    if not ended:
        raise InputError(f"{path} has no end line: the session was cut short")
    for key in ("corner", "mode", "period", "reference", "crossing", "registers"):
        if key not in data:
            raise InputError(f"{path} has no {key} line")
    if data["corner"] != corner:
        raise InputError(f"{path} is of corner {data['corner']}, not {corner}")
    missing = [f"{group} of {lane}" for group in LANE_GROUPS for lane in LANES if (group, lane) not in data["lane"]]
    missing += [group for group in TOP_GROUPS if group not in data["top"]]
    missing += [f"budget of {group}" for group in LANE_GROUPS if group not in {entry[0] for entry in data["budget"]}]
    if not data["top_line"]:
        missing.append("the top's clock lines")
    if missing:
        raise InputError(f"{path} has no figures for {', '.join(missing)}")
    return data


def read_bank_paths(folder, mode, corner):
    stem = os.path.join(folder, f"{mode}_{corner}")
    session_verdict(stem, f"bank paths {corner}")
    path = stem + ".tsv"
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    pairs = {}
    seen_corner = None
    for number_, line in enumerate(open(path).read().split("\n"), 1):
        if not line:
            continue
        where = f"{path}:{number_}"
        fields = line.split("\t")
        if fields[0] == "corner" and len(fields) == 2:
            seen_corner = fields[1]
        elif fields[0] == "lane" and len(fields) == 7:
            continue
        elif len(fields) == 7 and fields[0] in LANES:
            lane, bank, stages = fields[0], int(fields[1]), fields[2]
            values = [number(value, where) for value in fields[3:]]
            pairs[(lane, bank)] = dict(stages=stages, request=(values[0], values[1]), back=(values[2], values[3]))
        else:
            raise InputError(f"{where}: line not understood: {line[:80]}")
    if seen_corner != corner:
        raise InputError(f"{path} names corner {seen_corner}, not {corner}")
    missing = [f"{lane} bank {bank}" for lane in LANES for bank in BANKS if (lane, bank) not in pairs]
    if missing:
        raise InputError(f"{path} has no figures for {', '.join(missing[:4])}")
    return pairs


def read_latency(folder):
    """Cycles of each pair from the simulation of the final netlists, and the runs that measured them; None until
    that check has run. Only tables that begin with the columns lane, bank and cycles are read."""
    cycles = {}
    runs = set()
    for path in sorted(glob.glob(os.path.join(folder, "*.tsv"))):
        rows = [line.split("\t") for line in open(path).read().split("\n") if line.strip()]
        if not rows or [cell.strip() for cell in rows[0][:3]] != ["lane", "bank", "cycles"]:
            continue
        heads = [cell.strip() for cell in rows[0]]
        for number_, row in enumerate(rows[1:], 2):
            where = f"{path}:{number_}"
            if len(row) != len(heads):
                raise InputError(f"{where}: line not understood")
            lane = row[0].strip()
            lane = lane if lane.startswith("u_lane") else f"u_lane{lane}"
            bank = row[1].strip()
            if lane not in LANES or not re.fullmatch(r"\d+", bank) or int(bank) not in BANKS:
                raise InputError(f"{where}: no such pair {row[0]}, {row[1]}")
            if not re.fullmatch(r"\d+(/\d+)*", row[2].strip()):
                raise InputError(f"{where}: cycles '{row[2]}' not understood")
            cycles.setdefault((lane, int(bank)), set()).update(int(value) for value in row[2].strip().split("/"))
            if "run" in heads:
                runs.add(row[heads.index("run")].strip())
    if not cycles:
        return None, runs
    return cycles, runs


CLOCK_LINE = re.compile(r"^(insertion, both levels|skew, both levels|mean arrival, \S+|skew among the top's own sinks"
                        r"|skew inside \S+|mean of \S+ against the top's)\s+(-?[\d.]+) ps")


def read_clock_tree(folder, corner):
    stem = os.path.join(folder, corner)
    passed, failures = session_verdict(stem, f"clock tree {corner}")
    figures = {}
    for line in open(stem + ".rpt").read().split("\n"):
        match = CLOCK_LINE.match(line.removeprefix("FAIL: "))
        if match:
            figures[match.group(1)] = float(match.group(2))
    wanted = ["insertion, both levels", "skew, both levels", "mean arrival, top", "skew among the top's own sinks"]
    for lane in LANES:
        wanted += [f"mean arrival, {lane}", f"skew inside {lane}", f"mean of {lane} against the top's"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise InputError(f"{stem}.rpt has no line for {', '.join(missing)}")
    return passed, figures


def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    text = open(path).read().split("\n")
    if "scan chains final: PASS" not in text:
        raise InputError(f"{path} does not end with a passed shift of the chains")
    chains = {}
    for line in text:
        match = CHAIN_LINE.match(line)
        if match:
            index, total, lane, lane_flops, entry, top, top_flops, sense = match.groups()
            chains[int(index)] = dict(total=int(total), lane=lane, lane_flops=int(lane_flops), entry=entry,
                                      top_flops=int(top_flops), sense=sense)
        elif line.startswith("chain "):
            raise InputError(f"{path}: line not understood: {line[:80]}")
    if sorted(chains) != list(range(CHAINS)):
        raise InputError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def read_signoff(folders):
    reports = {}
    for level, folder in zip(LEVELS, folders):
        path = os.path.join(folder, "report.json")
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing: the sign-off run that exported the netlists is not complete")
        report = json.load(open(path))
        for key in ("name", "verdict", "figures", "inputs"):
            if key not in report:
                raise InputError(f"{path} has no {key}")
        reports[level] = report
    return reports


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, check=True).stdout


def built_from(recorded):
    """The commits whose files carry the checksums recorded at build time, as the oldest and newest of the latest
    run of such commits; where none carries them all, the nearest, with the files that differ."""
    cache = {}

    def digest(blob):
        if blob not in cache:
            cache[blob] = hashlib.sha256(git("cat-file", "blob", blob)).hexdigest()
        return cache[blob]

    history = []
    for commit in git("rev-list", "--max-count=300", "HEAD").decode().split():
        tree = {}
        for line in git("ls-tree", "-r", commit).decode().split("\n"):
            if line:
                meta, path = line.split("\t", 1)
                tree[path] = meta.split()[2]
        history.append((commit, sorted(path for path, digests in recorded.items()
                                       if path not in tree or digests != {digest(tree[path])})))
    fewest = min(len(changed) for commit, changed in history)
    newest = next(index for index, (commit, changed) in enumerate(history) if len(changed) == fewest)
    oldest = newest
    while oldest + 1 < len(history) and history[oldest + 1][1] == history[newest][1]:
        oldest += 1

    def short(index):
        return git("rev-parse", "--short", history[index][0]).decode().strip()

    return short(oldest), short(newest), history[newest][1]


def provenance(reports, layouts):
    """Each level's sign-off run and the commits whose sources it read, by the checksums that its report keeps of
    every input."""
    tracked = set(git("ls-files").decode().split("\n"))
    texts = []
    for (level, report), layout in zip(reports.items(), layouts):
        if layout not in report["inputs"]:
            raise InputError(f"the sign-off report of {report['name']} names no layout {layout}")
        recorded = {path: {value} for path, value in report["inputs"].items() if path in tracked}
        oldest, newest, changed = built_from(recorded)
        span = f"commit {oldest}" if oldest == newest else f"commits {oldest} to {newest}"
        text = (f"{report['name']} sign-off (SIGNOFF {report['verdict']}, layout {report['inputs'][layout][:8]}) on the "
                f"sources of {span}")
        if changed:
            text += f" but for {', '.join(changed)}"
        texts.append(text)
    head = git("rev-parse", "--short", "HEAD").decode().strip()
    return f"generated at commit {head}; runs: " + "; ".join(texts)


TARGET = "make doc-tables"


def header(source, origin):
    return f".. Generated by scripts/doc_tables.py ({TARGET}) from {source}; {origin}. Do not edit.\n\n"


def list_table(caption, heads, rows, stub=1, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if stub:
        lines.append(f"   :stub-columns: {stub}")
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [heads] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def pair_cell(values):
    return " / ".join(signed(value) for value in values)


def bank_tables(bank, latency, latency_runs, modes, corners, runs, origin):
    tables = {}
    for mode in modes:
        first = mode == modes[0]
        heads = ["Lane", "Bank"] + (["Cycles"] if first else []) + [
            f"{path} {check} ({' / '.join(corners)})" for path in ("Request", "Return") for check in ("setup", "hold")]
        rows = []
        for lane in LANES:
            for number_ in BANKS:
                row = [f"``{lane}``", str(number_)]
                if first:
                    if latency is None or (lane, number_) not in latency:
                        row.append("not measured")
                    else:
                        row.append("/".join(str(value) for value in sorted(latency[(lane, number_)])))
                for path, index in (("request", 0), ("request", 1), ("back", 0), ("back", 1)):
                    row.append(pair_cell([bank[(mode, corner)][(lane, number_)][path][index] for corner in corners]))
                rows.append(row)
        caption = (f"Lane-to-bank reads in mode ``{mode}``: worst flat slack in ps of the request path, from the "
                   f"lane's request register to the bank's address pins, and of the return path, from the bank to "
                   f"the lane's data register; estimates, since the banks have a typical timing view only")
        source = f"flat timing of {runs}"
        if first:
            caption = caption.replace(f"in mode ``{mode}``:", f"in mode ``{mode}``: read latency in cycles, and")
            if latency is None:
                source += "; the bank latency check had not run, so every latency reads 'not measured'"
            else:
                source += (f", and the read latency from the bank latency check's simulation of the final "
                           f"netlists ({', '.join(sorted(latency_runs)) or 'run not named'})")
        tables[f"bank_paths_{mode}.rst"] = header(source, origin) + list_table(caption, heads, rows, stub=2)
    return tables


def budget_table(boundary, corners, runs, origin):
    data = boundary[corners[0]]
    period = data["period"]
    top_numbers = sorted(int(where.rsplit(":", 1)[1]) for kind, where, value in data["top_line"])
    top_file = data["top_line"][0][1].rsplit(":", 1)[0]
    top_lines = f"lines {top_numbers[0]} to {top_numbers[-1]}, the clock and its uncertainty"
    rows = []
    for group in LANE_GROUPS:
        for entry in sorted({entry for entry in data["budget"] if entry[0] == group}, key=lambda entry: entry[1]):
            _, direction, delay, hold, line_max, line_min = entry
            lane_share = period - delay
            rows.append([group, "out" if direction == "output" else "in", f"{lane_share:.0f}", f"{delay:.0f}",
                         f"{hold:.0f}", f"``{line_max.rsplit(':', 1)[0]}`` lines {line_max.rsplit(':', 1)[1]} and "
                         f"{line_min.rsplit(':', 1)[1]}"])
    caption = (f"Lane port budgets in mode ``func``: ps of the {period:.0f} ps period kept inside the lane and given "
               f"to the top, with the lane's constraints that set them; the top's part is timed against "
               f"``{top_file}`` ({top_lines})")
    heads = ["Group", "Dir", "Lane (ps)", "Top (ps)", "Min delay (ps)", "Lane constraints"]
    return header(f"the constraints as the flat timing of {runs} read them", origin) + list_table(caption, heads, rows)


def boundary_tables(boundary, corners, runs, origin):
    tables = {}
    for check in ("setup", "hold"):
        heads = ["Group", "Bits timed"] + [f"{corner} {side}" for corner in corners for side in ("lane", "top")]
        rows = []
        for group in LANE_GROUPS:
            first = boundary[corners[0]]["lane"]
            bits = sum(first[(group, lane)]["bits"] for lane in LANES)
            timed = sum(first[(group, lane)]["timed"] for lane in LANES)
            row = [group, f"{timed} of {bits}"]
            for corner in corners:
                cells = boundary[corner]["lane"]
                for side in ("lane", "top"):
                    row.append(signed(min(cells[(group, lane)][f"{check}_{side}"][0] for lane in LANES)))
            rows.append(row)
        crossing = max(boundary[corner]["crossing"] for corner in corners)
        caption = (f"Worst {check} slack in ps on each side of the lanes' edge, over the four lanes, in mode "
                   f"``func``; each side is measured against the budget's point in time, from the mean clock "
                   f"arrival, and the two add up to the flat slack (the net across the edge, at most "
                   f"{crossing:.1f} ps, counts with the lane)")
        table = list_table(caption, heads, rows)
        tables[f"lane_boundary_{check}.rst"] = header(f"flat timing of {runs}", origin) + table
    return tables


def port_tables(boundary, corners, reports, runs, origin):
    budgets = {}
    for entry in boundary[corners[0]]["top_budget"]:
        group, direction, delay, hold, line_max, line_min = entry
        budgets.setdefault(group, set()).add(f"{delay:.0f} {'in' if direction == 'input' else 'out'}")
    heads = ["Interface", "Budget (ps)"] + [f"Setup {corner}" for corner in corners] + [f"Hold {corner}" for corner in
                                                                                         corners]
    rows = []
    for group in TOP_GROUPS:
        row = [group, ", ".join(sorted(budgets.get(group, {"-"})))]
        row += [signed(boundary[corner]["top"][group]["setup"]) for corner in corners]
        row += [signed(boundary[corner]["top"][group]["hold"]) for corner in corners]
        rows.append(row)
    caption = ("Worst slack in ps of the engine's own part of each interface in mode ``func``, with the budget that "
               "the top's constraints leave to the neighbour")
    slack = header(f"flat timing of {runs}", origin) + list_table(caption, heads, rows)

    heads = ["Registers"] + [f"{corner} mean (range)" for corner in corners]
    rows = []
    for group in TOP_GROUPS:
        row = [f"{group} ({boundary[corners[0]]['top'][group]['registers']})"]
        for corner in corners:
            figures = boundary[corner]["top"][group]
            row.append(f"{figures['mean']:.1f} ({figures['low']:.1f} to {figures['high']:.1f})")
        rows.append(row)
    row = [f"all port registers ({boundary[corners[0]]['registers'][0]:.0f})"]
    for corner in corners:
        count, mean, low, high = boundary[corner]["registers"]
        row.append(f"{mean:.1f} ({low:.1f} to {high:.1f}), spread {high - low:.1f}")
    rows.append(row)
    rows.append(["reference of the port budgets (mean of every register, both levels)"] +
                [f"{boundary[corner]['reference']:.1f}" for corner in corners])
    figures = reports["isc_top"]["figures"]
    row = ["sign-off's mean arrival (the top's own registers)"]
    for corner in corners:
        key = f"clock_arrival_clk_func_{corner}_ns"
        row.append(f"{1000 * figures[key]:.1f}" if key in figures else "not reported")
    rows.append(row)
    caption = ("Clock arrival in ps from the ``clk`` pin at the engine's port registers, midway between early and "
               "late, by interface with the count of registers, in mode ``func``")
    clock = header(f"flat timing of {runs} and the top's sign-off report", origin) + list_table(caption, heads, rows)
    return {"port_slack.rst": slack, "port_clock.rst": clock}


def chain_table(chains, runs, origin):
    heads = ["Chain", "Opens with", "Lane flops", "Top flops", "Flops", "Out against in"]
    rows = []
    for index in range(CHAINS):
        chain = chains[index]
        rows.append([f"``scan_in[{index}]`` to ``scan_out[{index}]``", f"``{chain['lane']}`` ``{chain['entry']}``",
                     f"{chain['lane_flops']:,}", f"{chain['top_flops']:,}", f"{chain['total']:,}",
                     "inverted" if chain["sense"] == "inverting" else "as shifted in"])
    caption = ("Scan chains as the final netlists stitch them, in shift order; each chain shifts through its "
               "lane chain first, then the top's share")
    return {"scan_chains.rst": header(f"the chain trace and shift simulation of {runs}", origin) +
            list_table(caption, heads, rows)}


def supply_table(reports, limits, origin):
    rows = []
    for level in LEVELS:
        figures = reports[level]["figures"]
        for key in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
            if key not in figures:
                raise InputError(f"the sign-off report of {level} has no figure {key}")
        rows.append([f"``{level}``", reports[level]["verdict"], f"{limits[level]:.1f}", f"{figures['ir_drop_pct']:.2f}",
                     f"{figures['ir_drop_mv']:.1f}", f"{figures['power_mw']:.1f}"])
    caption = ("Static drop and power from sign-off: the worst rail with ideal supplies at the bumps (top) or at the "
               "supply pins (lane), at TT on the bench's workload")
    heads = ["Level", "Verdict", "Limit (%)", "Drop (%)", "Drop (mV)", "Power (mW)"]
    names = " and ".join(reports[level]["name"] for level in LEVELS)
    return {"supply.rst": header(f"the sign-off reports of {names}", origin) +
            list_table(caption, heads, rows)}


def clock_table(clock, corners, runs, origin):
    def row(label, key, signed_=False):
        cells = [clock[corner][1][key] for corner in corners]
        return [label] + [signed(value) if signed_ else f"{value:.1f}" for value in cells]

    def lanes(label, template):
        values = [[clock[corner][1][template.format(lane)] for lane in LANES] for corner in corners]
        return [label] + [f"{min(cells):.1f} to {max(cells):.1f}" for cells in values]

    rows = [row("latest sink, both levels (insertion)", "insertion, both levels"),
            row("skew over both levels", "skew, both levels"),
            row("mean arrival at the top's own registers", "mean arrival, top"),
            row("skew among the top's own registers", "skew among the top's own sinks"),
            lanes("mean arrival in the lanes", "mean arrival, {}"),
            lanes("skew inside each lane", "skew inside {}"),
            lanes("lanes' means against the top's", "mean of {} against the top's"),
            ["check verdict"] + ["PASS" if clock[corner][0] else "FAIL" for corner in corners]]
    caption = ("Clock tree in ps from the ``clk`` pin, without derates, from the clock tree check; its limits are "
               "595 ps of insertion and 100 ps of skew (40 in a lane, 40 among the top's registers, 20 between the "
               "lanes' means and the top's)")
    heads = ["Figure"] + corners
    return {"clock_tree.rst": header(f"the clock tree check on {runs}", origin) + list_table(caption, heads, rows)}


def read_limits(paths):
    limits = {}
    for level, path in zip(LEVELS, paths):
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        match = re.search(r"^ir_drop_pct\s*=\s*([\d.]+)", open(path).read(), re.M)
        if not match:
            raise InputError(f"{path} sets no ir_drop_pct")
        limits[level] = float(match.group(1))
    return limits


def main():
    global TARGET
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--boundary", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--bank-paths", required=True)
    parser.add_argument("--bank-corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--latency", required=True)
    parser.add_argument("--clock-tree", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("TOP", "LANE"))
    parser.add_argument("--layouts", nargs=2, required=True, metavar=("TOP", "LANE"))
    parser.add_argument("--limits", nargs=2, required=True, metavar=("TOP", "LANE"))
    parser.add_argument("--target", default=TARGET)
    parser.add_argument("--sources", nargs="+", required=True)
    options = parser.parse_args()
    corners = options.corners.split()
    bank_corners = options.bank_corners.split()
    modes = options.modes.split()
    TARGET = options.target

    try:
        for path in options.sources:
            if not os.path.isfile(path):
                raise InputError(f"missing input {path}")
        places = sorted({repository_path(os.path.dirname(os.path.dirname(path))) or "outside the repository"
                         for path in options.sources})
        runs = "the final netlists and parasitics of " + " and ".join(f"``{place}``" for place in places)
        reports = read_signoff(options.signoff)
        origin = provenance(reports, options.layouts)

        boundary = {corner: read_boundary(options.boundary, corner) for corner in corners}
        bank = {(mode, corner): read_bank_paths(options.bank_paths, mode, corner) for mode in modes
                for corner in bank_corners}
        latency, latency_runs = read_latency(options.latency)
        chains = read_chains(options.scan)
        clock = {corner: read_clock_tree(options.clock_tree, corner) for corner in corners}
        limits = read_limits(options.limits)

        tables = {}
        tables.update(bank_tables(bank, latency, latency_runs, modes, bank_corners, runs, origin))
        tables.update({"lane_budgets.rst": budget_table(boundary, corners, runs, origin)})
        slack_corners = [corner for corner in corners if corner in bank_corners]
        tables.update(boundary_tables(boundary, slack_corners, runs, origin))
        tables.update(port_tables(boundary, corners, reports, runs, origin))
        tables.update(chain_table(chains, runs, origin))
        tables.update(clock_table(clock, corners, runs, origin))
        tables.update(supply_table(reports, limits, origin))
    except (InputError, OSError, subprocess.CalledProcessError, ValueError, KeyError) as error:
        print(f"doc tables: FAIL, {error}")
        return 1

    os.makedirs(options.out, exist_ok=True)
    for name, text in sorted(tables.items()):
        with open(os.path.join(options.out, name), "w") as handle:
            handle.write(text)
    if latency is None:
        print("doc tables: the bank latency check has not run, so its column says 'not measured'")
    print(f"doc tables: {len(tables)} tables in {options.out}, {origin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
