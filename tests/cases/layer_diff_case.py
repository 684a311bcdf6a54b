"""Small GDS pairs for the layer comparison's cases: a released layout and revisions of it."""

import sys

import klayout.db as db

out = sys.argv[1]


def build(name, wire_x=0, cell_x=0, base_shape=False, cell_shape=False):
    layout = db.Layout()
    layout.dbu = 0.001
    gate = layout.layer(7, 0)
    metal1 = layout.layer(19, 0)
    metal2 = layout.layer(20, 0)
    cell = layout.create_cell("CELL")
    cell.shapes(gate).insert(db.Box(0, 0, 100, 400))
    cell.shapes(metal1).insert(db.Box(0, 0, 300, 40))
    if cell_shape:
        cell.shapes(gate).insert(db.Box(200, 0, 250, 400))
    via = layout.create_cell("VIA12")
    via.shapes(metal1).insert(db.Box(0, 0, 40, 40))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(cell_x, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(1000, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(wire_x, 500)))
    top.shapes(metal2).insert(db.Box(wire_x, 500, wire_x + 40, 2000))
    if base_shape:
        top.shapes(gate).insert(db.Box(3000, 0, 3100, 400))
    layout.write(f"{out}/{name}.gds")


build("released")
build("rewired", wire_x=200)
build("moved", wire_x=200, cell_x=100)
build("base", wire_x=200, base_shape=True)
build("cell", wire_x=200, cell_shape=True)
