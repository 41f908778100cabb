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


def record_pixels(model):
    pixels = []
    original = model.compensate_pixel

    def recorded(pixel, *arguments, **options):
        result = original(pixel, *arguments, **options)
        pixels.append((pixel, result[0]))
        return result

    model.compensate_pixel = recorded
    return pixels


def case_order(folder):
    names = sorted(path.name[:-len(".param.hex")] for path in Path(folder).glob("*.param.hex"))
    return sorted(names, key=lambda name: name != "workload")


def encoded(model, engine):
    outputs = [model.encode_transfer(*transfer) for transfer in engine.outputs]
    drains = [model.encode_drain(*drain) for drain in engine.drains]
    return outputs, drains


def measure(base, revision, prefix, base_pixels, revision_pixels):
    """Counts of one case per color, with a list of errors."""
    parameters, transfers, memory = revision.read_case(prefix)
    base_pixels.clear()
    revision_pixels.clear()
    base_engine = base.run_case(parameters, transfers, memory)
    revision_engine = revision.run_case(parameters, transfers, memory)
    base_outputs, base_drains = encoded(base, base_engine)
    revision_outputs, revision_drains = encoded(revision, revision_engine)

    errors = []
    if revision_outputs != revision.read_hex(f"{prefix}.out.hex"):
        errors.append("output transfers differ from the case file")
    if revision_drains != revision.read_hex(f"{prefix}.drain.hex"):
        errors.append("drained words differ from the case file")
    if base_drains != revision_drains:
        errors.append("drained words differ between the two models")
    if [pixel for pixel, _ in base_pixels] != [pixel for pixel, _ in revision_pixels]:
        errors.append("the two models compensate different pixels")
        return len(revision_pixels), None, errors

    counts = [{"black": 0, "base": 0, "largest": 0, "revision": 0, "other": 0} for _ in COLORS]
    for (pixel, base_pixel), (_, revision_pixel) in zip(base_pixels, revision_pixels):
        codes = zip(revision.pixel_colors(pixel), revision.pixel_colors(base_pixel),
                    revision.pixel_colors(revision_pixel))
        for color, (code, base_code, revision_code) in enumerate(codes):
            count = counts[color]
            if code:
                count["other"] += base_code != revision_code
                continue
            count["black"] += 1
            if base_code:
                count["base"] += 1
                count["largest"] = max(count["largest"], base_code)
            if revision_code:
                count["revision"] += 1
    return len(revision_pixels), counts, errors


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Black inputs of compensated pixels that leave above 0, by revision.")
    parser.add_argument("--base", required=True, metavar="FOLDER", help="model folder of revision 1.1")
    parser.add_argument("--revision", required=True, metavar="FOLDER", help="model folder of revision 1.4")
    parser.add_argument("--cases", required=True, metavar="FOLDER", help="folder of the cases")
    arguments = parser.parse_args(argv)

    base = load_model(arguments.base, "isc_ref_base")
    revision = load_model(arguments.revision, "isc_ref_revision")
    base_pixels = record_pixels(base)
    revision_pixels = record_pixels(revision)
    names = case_order(arguments.cases)
    if not names:
        print(f"{arguments.cases}: no case", file=sys.stderr)
        return 1

    rows = []
    failures = 0
    for name in names:
        pixels, counts, errors = measure(base, revision, Path(arguments.cases) / name, base_pixels, revision_pixels)
        for error in errors:
            print(f"{name}: {error}", file=sys.stderr)
        failures += len(errors)
        if counts is None:
            continue
        if not pixels:
            print(f"{name}: no compensated pixel, not counted", file=sys.stderr)
            continue
        if not sum(count["base"] for count in counts):
            print(f"{name}: no black input leaves above 0 under revision 1.1, so the case cannot show the change",
                  file=sys.stderr)
            failures += 1
        for color, count in zip(COLORS, counts):
            if count["revision"]:
                print(f"{name} {color}: {count['revision']} black inputs leave above 0 under revision 1.4",
                      file=sys.stderr)
                failures += 1
            if count["other"]:
                print(f"{name} {color}: {count['other']} codes other than 0 differ between the revisions",
                      file=sys.stderr)
                failures += 1
            rows.append((name, pixels, color, count))

    print(f"Black input subpixels of compensated pixels in ``{arguments.cases}``, and those that leave above 0.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    headings = ("Case", "Compensated pixels", "Color", "Black inputs", "Above 0 in 1.1", "Largest in 1.1",
                "Above 0 in 1.4")
    for number, heading in enumerate(headings):
        print(f"   {'*' if number == 0 else ' '} - {heading}")
    for name, pixels, color, count in rows:
        print(f"   * - ``{name}``")
        print(f"     - {pixels:,}")
        print(f"     - {color}")
        print(f"     - {count['black']:,}")
        print(f"     - {count['base']:,}")
        print(f"     - {count['largest']}")
        print(f"     - {count['revision']:,}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
