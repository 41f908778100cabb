#!/usr/bin/env python3
"""Copy RTL files without their concurrent assertions, which the formal reader does not take."""
import pathlib
import re
import sys

START = re.compile(r"^\s*\w+\s*:\s*assert\s+property\b")


def strip(text):
    kept = []
    depth = None
    for line in text.splitlines(keepends=True):
        if depth is None and START.match(line):
            depth = 0
        if depth is None:
            kept.append(line)
            continue
        depth += line.count("(") - line.count(")")
        if depth <= 0 and line.rstrip().endswith(";"):
            depth = None
    return "".join(kept)


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        text = source.read_text()
        result = strip(text)
        if "assert property" in result:
            sys.exit(f"{name}: an assertion was left in")
        (out / source.name).write_text(result)


if __name__ == "__main__":
    main()
