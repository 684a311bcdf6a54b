"""Small GDS cases for the whole-layout DRC."""

import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def um(value):
    return round(value / 0.00025)


# M4 tracks are 24 nm wide on a 48 nm pitch
def wire(cell, layer, track, x1, x2):
    y = 0.048 * track
    cell.shapes(layer).insert(db.Box(um(x1), um(y), um(x2), um(y + 0.024)))


def case(name, gap, abstract_gap=None, inner_gap=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_case")
    m4 = layout.layer(40, 0)
    for track in range(4, 12, 2):
        wire(top, m4, track, 1.0, 3.0)
    wire(top, m4, 20, 1.0, 2.0)
    wire(top, m4, 20, 2.0 + gap, 3.0)
    if abstract_gap is not None:
        # An SRAM-like abstract holds its pin metal on datatype 251 only, as the GDS merge streams it
        sram = layout.create_cell("sram_case")
        wire(sram, layout.layer(40, 251), 0, 0.0, 1.0)
        if inner_gap is not None:
            # a pin and a supply bar of the abstract itself, on one track
            wire(sram, layout.layer(40, 251), 0, 1.0 + inner_gap, 2.0)
        sram.shapes(layout.layer(40, 2)).insert(db.Text("pin", db.Trans(db.Vector(um(0.5), um(0.012)))))
        wire(top, m4, 26, 1.0, 2.0)
        top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Vector(um(2.0 + abstract_gap), um(0.048 * 26)))))
    layout.write(os.path.join(out, f"{name}.gds"))


# Clean wires, one tip-to-tip gap of 24 nm against 40 nm, and the same gap to an abstract's pin
case("clean", 0.064)
case("spacing", 0.024)
case("abstract", 0.064, abstract_gap=0.024)
case("inner", 0.064, abstract_gap=0.064, inner_gap=0.024)
print(f"drc_case: wrote clean, spacing, abstract and inner to {out}")
