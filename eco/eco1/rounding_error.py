#!/usr/bin/env python3

import argparse
import importlib.util
import sys
from pathlib import Path

COLORS = ("red", "green", "blue")


def load_model(folder, name):
    spec = importlib.util.spec_from_file_location(name, Path(folder) / "isc_ref.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def record_predistortion(model):
    calls = []
    original = model.predistort

    def recorded(code, gain, residual_value, offset):
        calls.append((code, gain, residual_value, offset))
        return original(code, gain, residual_value, offset)

    model.predistort = recorded
    return calls


def clamp(value):
    return min(max(value, 0), 1023)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Error of the compensated code against x - G R / 4096 - O, floored and rounded.")
    parser.add_argument("--release", required=True, metavar="FOLDER", help="model folder of release 1.0")
    parser.add_argument("--revision", required=True, metavar="FOLDER", help="model folder of revision 1.1")
    parser.add_argument("--case", required=True, metavar="PREFIX", help="case path without suffix")
    arguments = parser.parse_args(argv)

    release = load_model(arguments.release, "isc_ref_release")
    revision = load_model(arguments.revision, "isc_ref_revision")

    # the state does not depend on the output code, so one run gives G R for both arithmetics
    revised_predistort = revision.predistort
    calls = record_predistortion(revision)
    parameters, transfers, memory = revision.read_case(arguments.case)
    revision.run_case(parameters, transfers, memory)
    if not calls:
        print(f"{arguments.case}: no compensated pixel, nothing to measure", file=sys.stderr)
        return 1
    if len(calls) % len(COLORS):
        print(f"{arguments.case}: {len(calls)} predistortions is not a whole number of pixels", file=sys.stderr)
        return 1

    # errors in units of 1/4096 code, before the clamp
    errors = {(color, kind): [] for color in range(len(COLORS)) for kind in ("floor", "round")}
    for number, (code, gain, residual_value, offset) in enumerate(calls):
        color = number % len(COLORS)
        product = gain * residual_value
        floored = code - product // 4096 - offset
        rounded = code - (product + 2048) // 4096 - offset
        if clamp(floored) != release.predistort(code, gain, residual_value, offset):
            print(f"release model differs from the floor at {code, gain, residual_value, offset}", file=sys.stderr)
            return 1
        if clamp(rounded) != revised_predistort(code, gain, residual_value, offset):
            print(f"revised model differs from the rounding at {code, gain, residual_value, offset}", file=sys.stderr)
            return 1
        exact = 4096 * (code - offset) - product
        errors[color, "floor"].append(4096 * floored - exact)
        errors[color, "round"].append(4096 * rounded - exact)

    bounds = {"floor": (0, 4096), "round": (-2048, 2048)}
    names = {"floor": "floor (1.0)", "round": "nearest (1.1)"}
    print(f"Workload ``{Path(arguments.case).name}``: {len(calls) // len(COLORS)} compensated pixels, "
          f"error of the code before the clamp against x - G R / 4096 - O.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Color", "Correction", "Mean", "Smallest", "Largest"):
        print(f"   {'*' if heading == 'Color' else ' '} - {heading}")
    failures = 0
    for kind in ("floor", "round"):
        for color, color_name in enumerate(COLORS):
            values = errors[color, kind]
            low, high = bounds[kind]
            if not low <= min(values) or not max(values) < high:
                print(f"{color_name} {kind}: error outside [{low / 4096}, {high / 4096})", file=sys.stderr)
                failures += 1
            mean = sum(values) / len(values) / 4096
            print(f"   * - {color_name}")
            print(f"     - {names[kind]}")
            print(f"     - {mean:+.4f}")
            print(f"     - {min(values) / 4096:+.4f}")
            print(f"     - {max(values) / 4096:+.4f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
