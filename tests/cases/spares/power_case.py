#!/usr/bin/env python3
"""Writes a power-by-instance table for a spare test case's DEF, as the sign-off's power/instances.tsv gives it."""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: power_case.py CASE.def OUT.tsv SPARE_FLOP_UW [USED_LIST]")
    def_path, out_path, spare_flop = sys.argv[1], sys.argv[2], float(sys.argv[3])

    # Used spares draw as much as the logic around them, a used clock gate as
    # much as a clock buffer
    used = set()
    if len(sys.argv) == 5:
        for line in open(sys.argv[4]):
            used.update(line.split("#", 1)[0].split())
    rows = []
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, master = match.groups()
                if name in used:
                    watts = 20.0 if "slgcp" in master else 1000.0
                elif name.startswith("spare_"):
                    watts = spare_flop if "sdfrbpq" in master else 0.001
                elif "buf" in master:
                    watts = 20.0
                else:
                    watts = 1000.0
                rows.append(f"{name}\t{master}\t{watts * 1e-6}\t0.0\t0.0\t{watts * 1e-6}")
    if not rows:
        sys.exit(f"no components in {def_path}")
    with open(out_path, "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        table.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
