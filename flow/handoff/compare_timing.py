"""Compares the port timing of one level and mode at one corner: the constraints as written against the resolved ones
on the same layout, and the block's Liberty view under the resolved ones against the layout."""

import argparse
import csv
import sys


def read(path):
    with open(path) as table:
        return {(row["group"], row["direction"], row["check"]): row for row in csv.DictReader(table, delimiter="\t")}


def number(row):
    return None if row["slack_ps"] == "none" else float(row["slack_ps"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--written", required=True, help="port timing under the constraints as written")
    parser.add_argument("--resolved", required=True, help="the same layout under the resolved constraints")
    parser.add_argument("--model", required=True, help="the Liberty view under the resolved constraints")
    parser.add_argument("--margin", type=float, required=True, help="ps that the view may differ from the layout")
    parser.add_argument("--exact", type=float, default=0.02, help="ps of rounding in the resolved constraints")
    args = parser.parse_args()

    written, resolved, model = read(args.written), read(args.resolved), read(args.model)
    faults = []
    if not written:
        faults.append(f"{args.written} has no rows")
    if set(written) != set(resolved) or set(written) != set(model):
        faults.append("the three tables hold other groups")
    print(f"{'group':<14} {'dir':<3} {'check':<5} {'written':>9} {'resolved':>9} {'view':>9} {'resolved-written':>17} "
          f"{'view-resolved':>14} {'view-written':>13}")
    worst = {"pessimism": 0.0, "view": 0.0}
    for key in written:
        if key not in resolved or key not in model:
            continue
        values = [number(table[key]) for table in (written, resolved, model)]
        if None in values:
            print(f"{key[0]:<14} {key[1]:<3} {key[2]:<5} " + " ".join(f"{'none' if v is None else f'{v:.2f}':>9}" for v in values))
            if values.count(None) != 3:
                faults.append(f"{' '.join(key)} is timed in some of the three and not in the others")
            continue
        first, second, third = values
        print(f"{key[0]:<14} {key[1]:<3} {key[2]:<5} {first:9.2f} {second:9.2f} {third:9.2f} {second - first:+17.2f} "
              f"{third - second:+14.2f} {third - first:+13.2f}")

        # an input's delay is exact; an output's loses the credit between its register and the reference register,
        # so it may only read less slack
        if key[1] == "in" and abs(second - first) > args.exact:
            faults.append(f"{' '.join(key)}: resolved input delay off by {second - first:+.2f} ps")
        if key[1] == "out" and second - first > args.exact:
            faults.append(f"{' '.join(key)}: resolved output delay {second - first:+.2f} ps optimistic")
        worst["pessimism"] = min(worst["pessimism"], second - first)
        if abs(third - second) > abs(worst["view"]):
            worst["view"] = third - second
        if abs(third - second) > args.margin:
            faults.append(f"{' '.join(key)}: the view differs from the layout by {third - second:+.2f} ps")

    print(f"resolved constraints at most {-worst['pessimism']:.2f} ps pessimistic; "
          f"view at most {worst['view']:+.2f} ps from the layout")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{args.name}: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
