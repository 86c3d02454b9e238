"""Writes the mask list's cases: a small top and four changed copies of it, as GDS files.

The top places an inverter cell three times and wires it on Metal2 with
Via1 cells. masks_metal.gds adds a wire, a Via1 cut and a via instance
whose Metal1 pad lies on a pin that is already there, so it differs in
Metal2 and Via1 alone, and the check must see that Metal1 is unchanged.
masks_base.gds adds an Activ shape to the top, masks_child.gds moves a
Metal1 shape inside the inverter cell, and masks_moved.gds moves one
inverter.
"""

import sys
from pathlib import Path

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
METAL2 = (10, 0)
METAL2_TEXT = (10, 25)
VIA1 = (19, 0)
BOUNDARY = (189, 4)
PLACES = ((0, 0), (5000, 0), (10000, 0))


def build(change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {key: layout.layer(*key) for key in (ACTIV, GATPOLY, CONT, METAL1, METAL1_PIN, METAL2, METAL2_TEXT,
                                                VIA1, BOUNDARY)}

    # Inverter and via cells
    inverter = layout.create_cell("inverter")
    inverter.shapes(layer[BOUNDARY]).insert(db.Box(0, 0, 2000, 3780))
    inverter.shapes(layer[ACTIV]).insert(db.Box(300, 400, 1700, 1200))
    inverter.shapes(layer[ACTIV]).insert(db.Box(300, 2200, 1700, 3300))
    inverter.shapes(layer[GATPOLY]).insert(db.Box(900, 200, 1030, 3500))
    inverter.shapes(layer[CONT]).insert(db.Box(450, 700, 610, 860))
    inverter.shapes(layer[CONT]).insert(db.Box(1350, 2600, 1510, 2760))
    pad = db.Box(1300, 1500, 1700, 2100) if change == "child" else db.Box(1300, 1400, 1700, 2000)
    for key in (METAL1, METAL1_PIN):
        inverter.shapes(layer[key]).insert(db.Box(300, 1400, 700, 2000))
        inverter.shapes(layer[key]).insert(pad)
    via = layout.create_cell("via1")
    via.shapes(layer[METAL1]).insert(db.Box(-145, -145, 145, 145))
    via.shapes(layer[VIA1]).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layer[METAL2]).insert(db.Box(-145, -145, 145, 145))

    # Top
    top = layout.create_cell("mask_case")
    for index, (x, y) in enumerate(PLACES):
        shift = 480 if change == "moved" and index == 1 else 0
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(x + shift, y)))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x + 500, y + 1700)))
    top.shapes(layer[METAL2]).insert(db.Box(355, 1555, 10645, 1845))
    top.shapes(layer[METAL2_TEXT]).insert(db.Text("a", db.Trans(500, 1700)))
    if change == "metal":
        top.shapes(layer[METAL2]).insert(db.Box(1355, 1555, 1645, 5000))
        top.shapes(layer[VIA1]).insert(db.Box(6405, 1605, 6595, 1795))
        top.shapes(layer[METAL2]).insert(db.Box(6355, 1555, 6645, 1845))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(1500, 1700)))
    if change == "base":
        top.shapes(layer[ACTIV]).insert(db.Box(12000, 400, 13000, 1200))
    return layout


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_case.py FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    build().write(str(folder / "masks_old.gds"))
    for change in ("metal", "base", "child", "moved"):
        build(change).write(str(folder / f"masks_{change}.gds"))


main()
