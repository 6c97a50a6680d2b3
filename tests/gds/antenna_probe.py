#!/usr/bin/env python3
# ===========================================================================
# antenna_probe.py  A GDS that must fail the antenna check
# ===========================================================================
# Usage: antenna_probe.py CELL_GDS OUT_GDS
# Writes a top cell "antenna_probe" with one sg13g2_inv_1 whose input pin A
# is joined to a Metal1 strip 300 um long and as wide as the pin (about
# 100 um2 of metal on 0.24 um2 of gate, a ratio near 400), with no diode.
# The strict antenna run of flow/gds_checks.mk must report it.
import sys

import klayout.db as db

METAL1 = (8, 0)
PIN_A = (0.31, 1.52, 0.625, 1.85)   # pin A of sg13g2_inv_1 on Metal1, in um
STRIP_LENGTH = 300.0


def main(cell_gds, out_gds):
    layout = db.Layout()
    layout.read(cell_gds)
    inv = layout.cell("sg13g2_inv_1")
    if inv is None:
        print("antenna_probe: no sg13g2_inv_1 in the cell library")
        return 2
    top = layout.create_cell("antenna_probe")
    top.insert(db.DCellInstArray(inv.cell_index(), db.DTrans(0, 0)))
    metal1 = layout.layer(*METAL1)
    x0, y0, x1, y1 = PIN_A
    top.shapes(metal1).insert(db.DBox(x0 - STRIP_LENGTH, y0, x1, y1))
    keep = {top.cell_index()} | set(top.called_cells())
    for index in [c.cell_index() for c in layout.each_cell() if c.cell_index() not in keep]:
        layout.delete_cell(index)
    layout.write(out_gds)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: antenna_probe.py CELL_GDS OUT_GDS")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
