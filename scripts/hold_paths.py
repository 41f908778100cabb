#!/usr/bin/env python3
import argparse
import collections
import json
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--name", required=True)
parser.add_argument("--slack-max", type=float, required=True)
args = parser.parse_args()

try:
    checks = json.load(open(args.report))["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"hold paths: cannot read {args.report}: {error}")


def kind(path):
    end = path["endpoint"]
    start = path["startpoint"]
    if "/" not in end:
        return "output port"
    instance, pin = end.rsplit("/", 1)
    if pin == "SI":
        return "scan input"
    if ".u_ram" in instance or "u_ram" == instance.split(".")[-1]:
        return "bank pin"
    if "." not in instance and instance.startswith("u_lane"):
        return "lane pin"
    if "/" not in start:
        return "from a port"
    if "." not in start.split("/")[0] and start.startswith("u_lane"):
        return "from a lane"
    return "register"


def ps(value):
    return value * 1e12


groups = collections.defaultdict(list)
for path in checks:
    launch = path["source_clock_path"][-1] if path["source_clock_path"] else None
    capture = path["target_clock_path"][-1] if path["target_clock_path"] else None
    if launch is None or capture is None:
        groups[kind(path)].append((ps(path["slack"]), None, None, False))
        continue
    same_leaf = launch.get("net") is not None and launch.get("net") == capture.get("net")
    groups[kind(path)].append((ps(path["slack"]), ps(capture["arrival"] - launch["arrival"]),
                               -ps(path["margin"]), same_leaf))
if not checks:
    sys.exit(f"hold paths: no path under {args.slack_max} ps in {args.report}")

print(f"hold ends under {args.slack_max:g} ps before repair, {args.name}")
print(f"{'ends':<12} {'count':>6} {'failing':>8} {'worst':>7} {'median':>7} {'capture late':>13} "
      f"{'hold time':>10} {'same leaf':>10}")
for name, rows in sorted(groups.items(), key=lambda item: -len(item[1])):
    slacks = [row[0] for row in rows]
    skews = [row[1] for row in rows if row[1] is not None]
    holds = [row[2] for row in rows if row[2] is not None]
    print(f"{name:<12} {len(rows):>6} {sum(1 for s in slacks if s < 0):>8} {min(slacks):>7.1f} "
          f"{statistics.median(slacks):>7.1f} {statistics.median(skews) if skews else 0:>13.1f} "
          f"{statistics.median(holds) if holds else 0:>10.1f} {sum(1 for row in rows if row[3]):>10}")
