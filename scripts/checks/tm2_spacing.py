#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines on long parallel runs (the kit's TM2.bR), on a GDS or a DEF."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb


def fail(message):
    print(f"check-tm2: FAIL, {message}")
    sys.exit(1)


def kit_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    return Path(root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"


def kit_layer(tech, name):
    """(layer, datatype) of a drawing layer, from the kit's layer properties."""
    text = (tech / "sg13g2.lyp").read_text()
    match = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)", text)
    if not match:
        fail(f"no layer {name} in the kit's layer properties")
    return int(match.group(1)), int(match.group(2))


def kit_rule(tech):
    """Space, width and parallel run of TM2.bR in um, from the kit's DRC values."""
    values = json.loads((tech / "drc" / "rule_decks" / "sg13g2_tech_default.json").read_text())
    rules = values.get("drc_rules", values)
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except KeyError as missing:
        fail(f"the kit's DRC values lack {missing}")


def load(options, tech):
    layout = db.Layout()
    path = Path(options.layout)
    if not path.is_file():
        fail(f"cannot read {path}")
    if path.suffix in (".def", ".gz") and ".def" in path.name:
        config = db.LEFDEFReaderConfiguration()
        config.map_file = str(tech / "sg13g2.map")
        # The reader looks for relative LEF paths beside the DEF
        lefs = [Path(lef).resolve() for lef in options.lef]
        for lef in lefs:
            if not lef.is_file():
                fail(f"cannot read {lef}")
        config.lef_files = [str(lef) for lef in lefs]
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
        config.produce_regions = False
        config.produce_obstructions = False
        reader = db.LoadLayoutOptions()
        reader.lefdef_config = config
        layout.read(str(path), reader)
    else:
        layout.read(str(path))
    if options.top:
        top = layout.cell(options.top)
        if top is None:
            fail(f"no cell {options.top} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops)
            fail(f"{path} has {len(tops)} top cells ({names}); name one with --top")
        top = tops[0]
    return layout, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS, OASIS or DEF")
    parser.add_argument("--top", help="top cell, where the file has several")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF; repeat for each")
    parser.add_argument("--markers", help="marker database to write")
    parser.add_argument("--listed", type=int, default=10, help="violations printed")
    options = parser.parse_args()

    tech = kit_folder()
    space, width, run = kit_rule(tech)
    layout, top = load(options, tech)
    dbu = layout.dbu

    metal_layer = layout.find_layer(*kit_layer(tech, "TopMetal2.drawing"))
    inductor_layer = layout.find_layer(*kit_layer(tech, "IND.drawing"))
    metal = db.Region()
    if metal_layer is not None:
        metal = db.Region(top.begin_shapes_rec(metal_layer))
    metal.merge()
    if metal.is_empty():
        print(f"tm2: {top.name} has no TopMetal2")
        print("check-tm2: FAIL, nothing to check")
        return 1
    inductor = db.Region()
    if inductor_layer is not None:
        inductor = db.Region(top.begin_shapes_rec(inductor_layer))

    # Parts of lines that are at least the rule's width, as the kit's deck takes them.
    # The deck's one check, of all lines against the wide parts, is shielded by the
    # wide line's own edge where both lines are wide, so we check wide against wide too.
    half = round(width / 2 / dbu)
    wide = (metal - inductor).sized(-half).sized(half)
    limit = round(space / dbu)
    overlap = round(run / dbu) + 1
    pairs = metal.separation_check(wide, limit, False, db.Metrics.Euclidian, None, overlap, None)
    pairs += wide.space_check(limit, False, db.Metrics.Euclidian, None, overlap, None)

    print(f"tm2: {top.name}, {metal.count()} TopMetal2 shapes, {wide.count()} of them wide")
    print(f"tm2: rule TM2.bR, {space:g} um between lines where one is at least {width:g} um wide "
          f"and they run over {run:g} um side by side")
    for pair in list(pairs.each())[:options.listed]:
        box = pair.bbox()
        gap = pair.distance() * dbu
        print(f"tm2: gap of {gap:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")

    if options.markers:
        report = rdb.ReportDatabase("TM2.bR")
        category = report.create_category("TM2.bR")
        cell = report.create_cell(top.name)
        report.create_items(cell.rdb_id(), category.rdb_id(), db.CplxTrans(dbu), pairs)
        report.save(options.markers)

    count = pairs.count()
    if count:
        print(f"check-tm2: FAIL, {count} TopMetal2 gap{'' if count == 1 else 's'} under {space:g} um beside wide lines")
        return 1
    print(f"check-tm2: PASS, no gap under {space:g} um beside wide TopMetal2 lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
