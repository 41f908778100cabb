#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LANE_UNITS = {"u_update", "u_predistort", "u_control", "u_recompress", "u_stress_lookup", "u_decompress"}
TOP_UNITS = {"u_crossbar", "u_state_buffer", "u_pixel_input", "u_pixel_output", "u_fabric_port", "u_config_decoder"}
BANK_CELL = "fakeram_256x128"
LANE_CELL = "isc_lane"

# port interfaces by level; the flat view has the top's ports
INTERFACES = {
    "lane": [("pix_in_", "pixel input"), ("pix_out_", "pixel output"), ("rd_", "state read"),
             ("wr_", "state write-back"), ("cfg_", "configuration"), ("rst_n", "reset"), ("scan_", "scan")],
    "top": [("pix_in_", "pixel input"), ("pix_out_", "pixel output"), ("fill_", "fill"), ("drain_", "drain"),
            ("rst_n", "reset"), ("scan_", "scan")],
}
INTERFACES["flat"] = INTERFACES["top"]

SUMMARY = re.compile(r"^(\w+) (\w+) (\w+) (setup|hold): wns (-?[\d.]+) ps, tns (-?[\d.]+) ps, (\d+) failing endpoints$")
WRITTEN = re.compile(r"^paths: (\d+) failing (setup|hold) endpoints written to ")
LANE_PREFIX = re.compile(r"^(u_lane\d+)/")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SLACK_BANDS = [(-10.0, "0 to -10 ps"), (-25.0, "-10 to -25 ps"), (-50.0, "-25 to -50 ps"), (float("-inf"), "below -50 ps")]


class Refused(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit_of(pin):
    name = LANE_PREFIX.sub("", pin)
    match = re.match(r"(u_[a-z0-9_]+)[./]", name)
    if match and match.group(1) in LANE_UNITS | TOP_UNITS:
        return match.group(1)
    return None


def in_lane(pin, view):
    return view == "lane" or bool(LANE_PREFIX.match(pin))


def interface(view, port):
    for prefix, name in INTERFACES[view]:
        if port.startswith(prefix):
            return name
    return None


def read_points(field, line_number):
    points = []
    for item in field.split(" "):
        parts = item.rsplit(",", 4)
        if len(parts) != 5:
            raise Refused(f"line {line_number}: path point '{item}' not understood")
        pin, cell, direction, arrival, fanout = parts
        points.append({"pin": pin, "cell": cell, "direction": direction,
                       "arrival": float(arrival), "fanout": int(fanout)})
    return points


def read_paths(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["slack", "endpoint", "end_cell", "startpoint", "start_cell", "points"]:
        raise Refused(f"{path}: header not understood")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Refused(f"{path}: line {number} has {len(fields)} fields, 6 expected")
        try:
            slack = float(fields[0])
        except ValueError:
            raise Refused(f"{path}: line {number}: slack '{fields[0]}' not understood")
        rows.append({"slack": slack, "endpoint": fields[1], "end_cell": fields[2], "startpoint": fields[3],
                     "start_cell": fields[4], "points": read_points(fields[5], number)})
    return rows


def classify(view, mode, row):
    end, start = row["endpoint"], row["startpoint"]
    points = row["points"]
    end_pin = end.rsplit("/", 1)[-1]

    # scan
    start_port = start if row["start_cell"] == "port" else None
    end_port = end if row["end_cell"] == "port" else None
    if mode == "shift" or any(port and port.startswith("scan_") for port in (start_port, end_port)):
        return "scan"
    if row["end_cell"].startswith("ICG") and end_pin == "ENA":
        return "clock-gate enables"
    if row["end_cell"].startswith(("SDF", "DFF")) and end_pin in ("SI", "SE"):
        return "scan"

    # ports
    if start_port or end_port:
        names = [interface(view, port) for port in (start_port, end_port) if port]
        if None in names:
            return None
        return "port paths (" + ", ".join(sorted(set(names))) + ")"

    # banks and the lane-to-bank distance
    if any(point["cell"] == BANK_CELL for point in points):
        return "bank paths"
    top_units = {unit_of(point["pin"]) for point in points if not in_lane(point["pin"], view)} - {None}
    crosses = (view == "top" and any(point["cell"] == LANE_CELL for point in points)) or \
              (view == "flat" and len({in_lane(point["pin"], view) for point in points}) == 2)
    if crosses and top_units & {"u_crossbar", "u_state_buffer"}:
        return "bank paths"

    if "u_crossbar" in (unit_of(end), unit_of(start)):
        return "crossbar muxes"

    # the endpoint's unit, else the startpoint's, else the unit of most named cells
    unit = unit_of(end) or unit_of(start)
    if unit is None:
        named = Counter(unit_of(point["pin"]) for point in points)
        named.pop(None, None)
        unit = named.most_common(1)[0][0] if named else None
    if unit is None:
        return None
    if unit == "u_update":
        return "lane update arithmetic"
    if unit == "u_predistort":
        return "lane predistortion arithmetic"
    if unit in LANE_UNITS:
        return f"other lane logic ({unit})"
    return f"other ({unit})"


def read_session(name, stem):
    period, view, mode, corner = name.split("-")
    stem = Path(stem)
    exit_file, report = stem.with_suffix(".exit"), stem.with_suffix(".rpt")
    for file in (exit_file, report):
        if not file.is_file():
            raise Refused(f"{name}: {file} is missing")
    if exit_file.read_text().strip() != "0":
        raise Refused(f"{name}: the session exited with {exit_file.read_text().strip()}, see {stem}.log")
    lines = report.read_text().splitlines()
    if not lines or lines[-1] != f"retime {view} {mode} {corner}: PASS":
        raise Refused(f"{name}: {report} does not end in a pass")

    session = {"name": name, "period": period, "view": view, "mode": mode, "corner": corner, "checks": {}}
    written = None
    for line in lines:
        match = SUMMARY.match(line)
        if match and match.group(1, 2, 3) == (view, mode, corner):
            session["checks"][match.group(4)] = {"wns": float(match.group(5)), "tns": float(match.group(6)),
                                                 "failing": int(match.group(7))}
        match = WRITTEN.match(line)
        if match:
            written = (int(match.group(1)), match.group(2))
    if set(session["checks"]) != {"setup", "hold"} or written is None:
        raise Refused(f"{name}: {report} lacks its slack or path lines")

    check = "hold" if corner == "FF" else "setup"
    if written[1] != check:
        raise Refused(f"{name}: {written[1]} paths written where {check} was asked")
    rows = read_paths(stem.with_suffix(".paths.tsv"))
    expected = session["checks"][check]
    if len(rows) != written[0] or len(rows) != expected["failing"]:
        raise Refused(f"{name}: {len(rows)} paths read, {expected['failing']} failing endpoints reported")
    total = sum(row["slack"] for row in rows)
    if abs(total - expected["tns"]) > 0.05 * max(1, len(rows)) + 0.1:
        raise Refused(f"{name}: the paths' slacks add up to {total:.1f} ps, the report gives {expected['tns']} ps")
    session["check"] = check
    session["rows"] = rows
    return session


def stages(points):
    lines = []
    previous = None
    for point in points:
        if point["direction"] == "input" and point is not points[-1] and point["cell"] != "port":
            continue
        delay = "" if previous is None else f"{point['arrival'] - previous:7.1f}"
        fanout = str(point["fanout"]) if point["direction"] == "output" else ""
        lines.append(f"  {point['arrival']:8.1f} {delay:>7} {fanout:>4}  {point['cell']:<28} {point['pin']}")
        previous = point["arrival"]
    return lines


def short(pin):
    return pin if len(pin) <= 70 else pin[:67] + "..."


def main():
    parser = argparse.ArgumentParser(description="classify the failing paths of retiming sessions")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--session", action="append", required=True, help="PERIOD-VIEW-MODE-CORNER=STEM")
    parser.add_argument("--release", nargs="*", default=[], help="VIEW=SETUP/HOLD in ps at the release's period")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps between the release's figures and ours")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failures = []
    sessions = []
    for item in args.session:
        name, _, stem = item.partition("=")
        try:
            sessions.append(read_session(name, stem))
        except Refused as problem:
            failures.append(str(problem))

    release = {}
    for item in args.release:
        view, _, figures = item.partition("=")
        setup, hold = figures.split("/")
        release[view] = {"setup": float(setup), "hold": float(hold)}

    summary = []
    classes_tsv = ["period\tview\tmode\tcorner\tcheck\tclass\tendpoints\tworst_ps\ttns_ps\tstartpoint\tendpoint"]
    table = []
    worst = []
    for session in sessions:
        name, view, check = session["name"], session["view"], session["check"]
        figures = session["checks"][check]
        summary.append(f"{name} {check}: wns {figures['wns']:+.1f} ps, tns {figures['tns']:.1f} ps, "
                       f"{figures['failing']} failing endpoints")

        # the release's period reproduces the released figures and fails nowhere
        if session["period"] == "940" and session["mode"] == "func" and view in release:
            reference = release[view][check]
            difference = figures["wns"] - reference
            summary.append(f"  against the release: {reference:+.1f} ps, difference {difference:+.1f} ps")
            if figures["failing"] or abs(difference) > args.tolerance:
                failures.append(f"{name}: {check} {figures['wns']:+.1f} ps against the release's {reference:+.1f} ps")

        unclassified = []
        groups = {}
        for row in session["rows"]:
            label = classify(view, session["mode"], row)
            if label is None:
                unclassified.append(row["endpoint"])
                continue
            groups.setdefault(label, []).append(row)
        if unclassified:
            count = len(unclassified)
            failures.append(f"{count} failing endpoint{'s' if count != 1 else ''} {'have' if count != 1 else 'has'} "
                            f"no class in {name}, such as {', '.join(unclassified[:3])}")

        if groups:
            table.append(f"{name} {check}")
            table.append(f"  {'class':<44} {'ends':>5} {'worst':>7} {'tns':>9}  worst path")
        for label, rows in sorted(groups.items(), key=lambda item: min(row["slack"] for row in item[1])):
            first = min(rows, key=lambda row: row["slack"])
            tns = sum(row["slack"] for row in rows)
            table.append(f"  {label:<44} {len(rows):>5} {first['slack']:>7.1f} {tns:>9.1f}  "
                         f"{short(first['startpoint'])} -> {short(first['endpoint'])}")
            classes_tsv.append("\t".join([session["period"], view, session["mode"], session["corner"], check, label,
                                          str(len(rows)), f"{first['slack']:.1f}", f"{tns:.1f}",
                                          first["startpoint"], first["endpoint"]]))

        # the cells that a threshold swap could take, by their threshold, and how deep the ends miss
        if session["rows"]:
            cells = {}
            for row in session["rows"]:
                for point in row["points"]:
                    if point["direction"] == "output" and point["cell"] != "port":
                        cells[instance_of(point["pin"])] = point["cell"]
            thresholds = Counter(THRESHOLD.search(cell).group(1) if THRESHOLD.search(cell) else "macro or other"
                                 for cell in cells.values())
            table.append(f"  cells driving the failing paths: {len(cells)}, by threshold " +
                         ", ".join(f"{name} {count}" for name, count in sorted(thresholds.items())))
            bands = Counter(next(band for band in SLACK_BANDS if row["slack"] >= band[0])[1] for row in session["rows"])
            table.append("  ends by slack: " + ", ".join(f"{label} {bands[label]}" for _, label in SLACK_BANDS))

        if session["rows"]:
            worst.append(f"{name} {check}: the {min(args.worst, len(session['rows']))} worst of "
                         f"{len(session['rows'])} failing endpoints")
            for row in sorted(session["rows"], key=lambda row: row["slack"])[:args.worst]:
                worst.append("")
                worst.append(f"slack {row['slack']:.1f} ps, {classify(view, session['mode'], row) or 'no class'}")
                worst.append(f"  from {row['startpoint']} ({row['start_cell']})")
                worst.append(f"  to   {row['endpoint']} ({row['end_cell']})")
                worst.append(f"  {'arrival':>8} {'delay':>7} {'fan':>4}  {'cell':<28} pin")
                worst.extend(stages(row["points"]))
            worst.append("")

    (args.out / "classes.tsv").write_text("\n".join(classes_tsv) + "\n")
    (args.out / "classes.txt").write_text("\n".join(table) + "\n")
    (args.out / "worst_paths.rpt").write_text("\n".join(worst) + "\n")
    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print()
    print("\n".join(table))
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"grade retime: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
