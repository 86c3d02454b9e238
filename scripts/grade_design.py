#!/usr/bin/env python3
"""Design description of a speed grade: a copy with one clock's period changed.

The sign-off gives the bench the period of the description's first clock, so
a grade whose clk runs faster reads a copy of the level's description with
that clock's period_ns and target_ns set to the grade's period. Everything
else is the description as committed.

    grade_design.py designs/converter.json clk 8.0 > build/designs/converter_125.json
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: grade_design.py DESCRIPTION CLOCK PERIOD_NS")
    path, clock, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(path) as file:
        design = json.load(file)
    clocks = [entry for entry in design.get("clocks", []) if entry.get("port") == clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade-design: {path} has {len(clocks)} clocks on port {clock}, not one")
    value = int(period) if period.is_integer() else period
    clocks[0]["period_ns"] = value
    clocks[0]["target_ns"] = value
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    sys.exit(main())
