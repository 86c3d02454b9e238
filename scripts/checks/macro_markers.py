#!/usr/bin/env python3
"""DRC markers that lie inside the kit's memory macros, at any depth of the hierarchy,
and off-grid shapes outside them."""

import argparse
import fnmatch
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"check-macro-markers: FAIL, {message}")
    sys.exit(1)


def footprints(gds, patterns):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    targets = {cell.cell_index() for cell in layout.each_cell()
               if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns)}
    boxes = []
    if not targets:
        return top.name, boxes
    walk = top.begin_instances_rec()
    walk.targets = list(targets)
    while not walk.at_end():
        if walk.inst_cell().cell_index() in targets:
            placed = walk.dtrans() * walk.inst_dtrans()
            boxes.append((walk.inst_cell().name, placed * walk.inst_cell().dbbox()))
        walk.next()
    return top.name, boxes


def off_grid(gds, patterns, layers, grid_um):
    """Vertices off the grid on the given layers, outside the kit's macros."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cells()[0]
    grid = round(grid_um / layout.dbu)
    skipped = [cell.cell_index() for cell in layout.each_cell()
               if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns)]
    counts = {}
    for spec in layers:
        layer, datatype = (int(part) for part in spec.split("/"))
        index = layout.find_layer(layer, datatype)
        counts[spec] = [0, 0]
        if index is None:
            continue
        walk = top.begin_shapes_rec(index)
        if skipped:
            walk.unselect_cells(skipped)
        while not walk.at_end():
            shape = walk.shape()
            if shape.is_polygon() or shape.is_box() or shape.is_path():
                polygon = shape.polygon.transformed(walk.trans())
                counts[spec][0] += 1
                if any(point.x % grid or point.y % grid for point in polygon.each_point_hull()):
                    counts[spec][1] += 1
            walk.next()
    return counts


def markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = [value.text or "" for value in item.iter("value")]
        if not category or not values:
            fail(f"{report}: an item without category or value")
        for value in values:
            kind = value.split(":", 1)[0].strip()
            if kind not in ("edge-pair", "polygon", "box", "edge"):
                fail(f"{report}: unknown marker '{value[:60]}'")
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.split(":", 1)[1])]
            if len(numbers) < 2 or len(numbers) % 2:
                fail(f"{report}: unparsed marker '{value[:60]}'")
            points = list(zip(numbers[0::2], numbers[1::2]))
            found.append((category, cell, points))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("report", nargs="+", help="KLayout marker databases")
    parser.add_argument("--macro", action="append", default=[], help="cell name pattern of a kit macro")
    parser.add_argument("--grid-layer", action="append", default=[], help="layer/datatype whose shapes must be on grid")
    parser.add_argument("--grid", type=float, default=0.005, help="manufacturing grid in um")
    options = parser.parse_args()
    patterns = options.macro or ["RM_IHPSG13_1P_*_bm_bist"]

    top, boxes = footprints(options.gds, patterns)
    print(f"{len(boxes)} instances of {' '.join(patterns)} in {top}")
    inside = {}
    outside = []
    for report in options.report:
        for category, cell, points in markers(report):
            if cell and cell != top:
                fail(f"{report}: a marker in cell {cell}, not in the flat top {top}")
            hosts = [name for name, box in boxes
                     if all(box.left <= x <= box.right and box.bottom <= y <= box.top for x, y in points)]
            if hosts:
                inside[(category, hosts[0])] = inside.get((category, hosts[0]), 0) + 1
            else:
                outside.append((category, points[0]))

    for (category, host), count in sorted(inside.items()):
        print(f"{count:8d} {category} inside {host}")
    for category, (x, y) in outside[:20]:
        print(f"outside  {category} at ({x:.3f}, {y:.3f})")
    if outside:
        fail(f"{len(outside)} markers lie outside the kit's macros")

    # The deck stops counting at its cap, so shapes beyond it are checked here
    for spec, (shapes, bad) in off_grid(options.gds, patterns, options.grid_layer, options.grid).items():
        print(f"layer {spec}: {shapes} shapes outside the kit's macros, {bad} off the {options.grid} um grid")
        if bad:
            fail(f"{bad} shapes on layer {spec} lie off the grid outside the kit's macros")
    print(f"check-macro-markers: PASS, {sum(inside.values())} markers, all inside the kit's macros")


if __name__ == "__main__":
    main()
