#!/usr/bin/env python3
"""Deliberate faults for the hand-off read-back (make handoff-fault): each writes a broken copy of one file of a
hand-off set or of its checks, which the matching part of make handoff-check must reject.

  drop-arcs LIB PIN OUT      the block's Liberty view with every timing group of PIN removed
  shift-slack TSV PS OUT     a port timing table with the first timed row's slack moved by PS
  drop-shape GDS CELL OUT    a GDS with one shape of CELL removed
"""
import argparse
import csv
import re
import sys


def closing(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


def drop_arcs(args):
    text = open(args.lib).read()
    header = re.search(r'\bpin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text)
    if not header:
        sys.exit(f"{args.lib}: no pin {args.pin}")
    end = closing(text, header.end() - 1)
    body = text[header.end():end - 1]
    kept, removed, position = [], 0, 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        if timing.start() < position:
            continue
        stop = closing(body, timing.end() - 1)
        kept.append(body[position:timing.start()])
        position = stop
        removed += 1
    kept.append(body[position:])
    if not removed:
        sys.exit(f"{args.lib}: pin {args.pin} has no timing group")
    with open(args.out, "w") as file:
        file.write(text[:header.end()] + "".join(kept) + text[end - 1:])
    print(f"{args.out}: {removed} timing groups of {args.pin} removed")


def shift_slack(args):
    with open(args.tsv) as table:
        reader = csv.DictReader(table, delimiter="\t")
        rows, fields = list(reader), reader.fieldnames
    for row in rows:
        if row["slack_ps"] != "none":
            row["slack_ps"] = f"{float(row['slack_ps']) + args.ps:.2f}"
            print(f"{args.out}: {row['group']} {row['direction']} {row['check']} moved by {args.ps:+.2f} ps")
            break
    else:
        sys.exit(f"{args.tsv}: no timed row")
    with open(args.out, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def drop_shape(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"{args.gds}: no cell {args.cell}")
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if not shapes.is_empty():
            shape = next(iter(shapes.each()))
            shapes.erase(shape)
            layout.write(args.out)
            print(f"{args.out}: one shape of {args.cell} removed on layer {layout.get_info(layer)}")
            return
    sys.exit(f"{args.gds}: {args.cell} has no shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("drop-arcs")
    command.add_argument("lib")
    command.add_argument("pin")
    command.add_argument("out")
    command.set_defaults(run=drop_arcs)
    command = commands.add_parser("shift-slack")
    command.add_argument("tsv")
    command.add_argument("ps", type=float)
    command.add_argument("out")
    command.set_defaults(run=shift_slack)
    command = commands.add_parser("drop-shape")
    command.add_argument("gds")
    command.add_argument("cell")
    command.add_argument("out")
    command.set_defaults(run=drop_shape)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
