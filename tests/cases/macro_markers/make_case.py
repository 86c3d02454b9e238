#!/usr/bin/env python3
"""Writes the macro-marker cases: a top with one memory macro whose Metal1 pin is off grid.

good.gds keeps every shape of the top on the 5 nm grid, bad_grid.gds adds one
Metal1 pin off it in the top itself."""

import sys

import klayout.db as db

folder = sys.argv[1]
for name, stray in (("good", False), ("bad_grid", True)):
    layout = db.Layout()
    layout.dbu = 0.001
    metal1_pin = layout.layer(8, 2)
    macro = layout.create_cell("RM_IHPSG13_1P_64x64_c2_bm_bist")
    macro.shapes(metal1_pin).insert(db.DBox(0.001, 3.9, 0.601, 4.5))
    top = layout.create_cell("case_top")
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.M90, 40.0, 10.0)))
    top.shapes(metal1_pin).insert(db.DBox(50.0, 10.0, 50.6, 10.6))
    if stray:
        top.shapes(metal1_pin).insert(db.DBox(60.002, 10.0, 60.6, 10.6))
    layout.write(f"{folder}/{name}.gds")
