"""Small GDS cases for the whole-die DRC."""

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


def case(name, gap, abstract_gap=None, inner_gap=None, over_pin=False):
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
        x = 2.0 + abstract_gap
        top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Vector(um(x), um(0.048 * 26)))))
        if over_pin:
            # the router's wire on the pin, merged with it, short of the pin's end
            wire(top, m4, 26, x + 0.2, x + 0.8)
    layout.write(os.path.join(out, f"{name}.gds"))


# Tiles of 2 um on a die of 4 x 4 um meet at x = 2 and y = 2. One tip-to-tip gap of 24 nm is centered on the
# border at x = 2, so each of its two edges lies in the other tile's halo. Another is centered on the corner
# where the four tiles meet.
def tiled(name, border=False, corner=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_case")
    m4 = layout.layer(40, 0)
    wire(top, m4, 0, 0.0, 4.0)
    top.shapes(m4).insert(db.Box(um(0.0), um(3.976), um(4.0), um(4.0)))
    for track in range(10, 60, 6):
        wire(top, m4, track, 0.5, 3.5)
    if border:
        wire(top, m4, 20, 1.0, 1.988)
        wire(top, m4, 20, 2.012, 3.0)
    if corner:
        top.shapes(m4).insert(db.Box(um(1.0), um(1.988), um(1.988), um(2.012)))
        top.shapes(m4).insert(db.Box(um(2.012), um(1.988), um(3.0), um(2.012)))
    layout.write(os.path.join(out, f"{name}.gds"))


# A cell with an n and a p device and a cell with a substrate and a well contact, placed some way apart on a
# die of 50 x 20 um, for the latch-up form
def latch(name, distance):
    layout = db.Layout()
    layout.dbu = 0.00025
    nwell, gate, active, nselect, pselect = (layout.layer(number, 0) for number in (1, 7, 11, 12, 13))
    device = layout.create_cell("device_case")
    contact = layout.create_cell("contact_case")
    for cell, y, well in ((device, 0.0, False), (device, 0.6, True), (contact, 0.0, False), (contact, 0.6, True)):
        if well:
            cell.shapes(nwell).insert(db.Box(um(-0.1), um(y - 0.1), um(0.5), um(y + 0.3)))
        cell.shapes(active).insert(db.Box(um(0.0), um(y), um(0.4), um(y + 0.2)))
        select = nselect if (cell is device) != well else pselect
        cell.shapes(select).insert(db.Box(um(-0.05), um(y - 0.05), um(0.45), um(y + 0.25)))
        if cell is device:
            cell.shapes(gate).insert(db.Box(um(0.18), um(y - 0.05), um(0.22), um(y + 0.25)))
    top = layout.create_cell("drc_case")
    top.insert(db.CellInstArray(device.cell_index(), db.Trans(db.Vector(um(2.0), um(2.0)))))
    top.insert(db.CellInstArray(contact.cell_index(), db.Trans(db.Vector(um(2.0 + distance), um(2.0)))))
    top.shapes(layout.layer(40, 0)).insert(db.Box(um(0.0), um(0.0), um(50.0), um(0.024)))
    top.shapes(layout.layer(40, 0)).insert(db.Box(um(0.0), um(19.976), um(50.0), um(20.0)))
    layout.write(os.path.join(out, f"{name}.gds"))


latch("latch_near", 20.0)
latch("latch_far", 45.0)

# Clean wires, one tip-to-tip gap of 24 nm against 40 nm, and the same gap to an abstract's pin
case("clean", 0.064)
case("spacing", 0.024)
case("abstract", 0.064, abstract_gap=0.024)
case("inner", 0.064, abstract_gap=0.064, inner_gap=0.024)
case("merged", 0.064, abstract_gap=0.064, inner_gap=0.024, over_pin=True)
tiled("tiled_clean")
tiled("border", border=True)
tiled("corner", corner=True)
print(f"drc_case: wrote latch_near, latch_far, clean, spacing, abstract, inner, merged, tiled_clean, border and corner to {out}")
