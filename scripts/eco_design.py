#!/usr/bin/env python3
"""The design description of a copy of the sources, with the copy's paths.

The sign-off command reads every path in a design description from the
project's root. A copy of the sources in the build folder (release 1.1's, made
by applying the patches in eco/) holds a description whose paths name the
sources at the root, so this script writes it again with each source, bench
and model path that exists in the copy prefixed by the copy's folder. Paths of
files that the copy does not hold (the specification, the layout settings and
constraints) stay as they are.

    eco_design.py COPY_FOLDER > DESCRIPTION
"""
import json
import os
import sys


def fail(message):
    print(f"eco_design.py: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def in_copy(copy, path):
    """The path in the copy, or the path itself where the copy holds no such file."""
    moved = os.path.join(copy, path)
    return moved if os.path.exists(moved) else path


def main():
    if len(sys.argv) != 2:
        fail("usage: eco_design.py COPY_FOLDER")
    copy = sys.argv[1].rstrip("/")
    source = os.path.join(copy, "designs", "halibut.json")
    if not os.path.isfile(source):
        fail(f"no design description {source}")
    with open(source) as handle:
        design = json.load(handle)
    moved = 0
    for table in (design, design.get("bench") or {}):
        for key in ("files", "inc", "data"):
            if table.get(key):
                table[key] = [in_copy(copy, path) for path in table[key]]
                moved += sum(1 for path in table[key] if path.startswith(copy + "/"))
    if design.get("model"):
        design["model"] = in_copy(copy, design["model"])
    rtl = [path for path in design["files"] if not path.startswith(copy + "/")]
    if rtl:
        fail(f"the copy holds no {rtl[0]}")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    print(f"eco_design.py: {moved} paths into {copy}", file=sys.stderr)


if __name__ == "__main__":
    main()
