#!/usr/bin/env python3
"""Design description of a patched copy of the sources, with the copy's paths."""
import glob
import json
import os
import sys


def fail(message):
    print(f"eco_design.py: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def in_copy(copy, path):
    """The path in the copy, or the path as it stands where the copy holds no such file."""
    moved = os.path.join(copy, path)
    return moved if os.path.exists(moved) or glob.glob(moved) else path


def main():
    if len(sys.argv) != 2:
        fail("usage: eco_design.py COPY_FOLDER > DESCRIPTION")
    copy = sys.argv[1].rstrip("/")
    source = os.path.join(copy, "designs", "halibut.json")
    if not os.path.isfile(source):
        fail(f"no design description {source}")
    with open(source) as handle:
        design = json.load(handle)

    # The sign-off reads every path from the project's root. The specification
    # and the layout's settings are not in the copy and keep their paths.
    moved = 0
    for table in (design, design.get("bench") or {}, design.get("flow") or {}):
        for key in ("files", "inc", "data", "sdc"):
            if table.get(key):
                table[key] = [in_copy(copy, path) for path in table[key]]
                moved += sum(1 for path in table[key] if path.startswith(copy + "/"))
    if design.get("model"):
        design["model"] = in_copy(copy, design["model"])
        moved += design["model"].startswith(copy + "/")

    outside = [path for path in design["files"] if not path.startswith(copy + "/")]
    if outside:
        fail(f"the copy holds no {outside[0]}")

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    print(f"eco_design.py: {moved} paths into {copy}", file=sys.stderr)


if __name__ == "__main__":
    main()
