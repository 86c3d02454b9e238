#!/usr/bin/env python3
"""Routing demand around each spare group, in two RUDY maps of one level (before and after the spares)."""

import argparse
import csv
import math
import sys
from collections import defaultdict


def fail(message):
    print(f"congestion_near_spares: FAIL, {message}")
    sys.exit(1)


def read_map(path):
    bins = []
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if not header or header[:4] != ["x0", "y0", "x1", "y1"]:
            fail(f"{path} is not a heat map dump")
        for row in rows:
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
            bins.append(((x0 + x1) / 2, (y0 + y1) / 2, value))
    if not bins:
        fail(f"{path} holds no bins")
    return bins


def group_centres(path):
    cells = defaultdict(list)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["group"].startswith("spare_"):
                cells[row["group"]].append((float(row["x_um"]), float(row["y_um"])))
    if not cells:
        fail(f"no spare groups in {path}")
    return {group: (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            for group, places in cells.items()}


def around(bins, centre, radius):
    values = [value for x, y, value in bins if math.hypot(x - centre[0], y - centre[1]) <= radius]
    if not values:
        fail(f"no bin within {radius} um of {centre}")
    return sum(values) / len(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="RUDY map of the level without spares")
    parser.add_argument("after", help="RUDY map of the level with spares")
    parser.add_argument("spares", help="list of spares (spare check's --list)")
    parser.add_argument("--radius", type=float, default=50.0, help="um around a group's centre")
    options = parser.parse_args()

    before = read_map(options.before)
    after = read_map(options.after)
    centres = group_centres(options.spares)
    print(f"{'group':<12} {'x_um':>8} {'y_um':>8}   mean before  after   peak before  after   (RUDY %, "
          f"bins within {options.radius:g} um)")
    totals = [0.0, 0.0]
    for group in sorted(centres):
        centre = centres[group]
        mean_before, peak_before = around(before, centre, options.radius)
        mean_after, peak_after = around(after, centre, options.radius)
        totals[0] += mean_before
        totals[1] += mean_after
        print(f"{group:<12} {centre[0]:8.1f} {centre[1]:8.1f}   {mean_before:11.1f} {mean_after:6.1f}   "
              f"{peak_before:11.1f} {peak_after:6.1f}")
    count = len(centres)
    print(f"{'all groups':<30}   {totals[0] / count:11.1f} {totals[1] / count:6.1f}")


if __name__ == "__main__":
    main()
