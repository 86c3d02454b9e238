#!/usr/bin/env python3
"""Writes the antenna cases: one gate joined to a Metal2 line.

antenna_bad.gds has 100 um of Metal2 on a 0.065 um2 gate and no diode, a ratio
of about 460. antenna_good.gds has the same gate with 5 um of Metal2."""

import sys

import klayout.db as db

folder = sys.argv[1]
for name, length in (("antenna_bad", 100.0), ("antenna_good", 5.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    shapes = {key: top.shapes(layout.layer(*key)) for key in ((1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0))}
    shapes[(1, 0)].insert(db.DBox(0.0, 0.0, 0.5, 1.0))
    shapes[(5, 0)].insert(db.DBox(-0.3, 0.435, 1.2, 0.565))
    shapes[(6, 0)].insert(db.DBox(0.85, 0.41, 1.01, 0.57))
    shapes[(8, 0)].insert(db.DBox(0.78, 0.34, 1.08, 0.64))
    shapes[(19, 0)].insert(db.DBox(0.84, 0.4, 1.03, 0.59))
    shapes[(10, 0)].insert(db.DBox(0.78, 0.34, 0.78 + length, 0.64))
    layout.write(f"{folder}/{name}.gds")
