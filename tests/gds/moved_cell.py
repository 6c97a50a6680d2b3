#!/usr/bin/env python3
# ===========================================================================
# moved_cell.py  A GDS with one standard cell moved a site
# ===========================================================================
# Usage: moved_cell.py IN_GDS OUT_GDS [CELL]
# Moves the placement of CELL (sg13g2_inv_1 unless named) that lies lowest,
# then leftmost, in the top cell one site to the east. The mask comparison
# must then fail on the layers below Metal1.
import sys

import klayout.db as db

SITE_UM = 0.48


def main(in_gds, out_gds, cell_name='sg13g2_inv_1'):
    layout = db.Layout()
    layout.read(in_gds)
    top = layout.top_cell()
    cell = layout.cell(cell_name)
    if cell is None:
        print(f'moved_cell: no {cell_name} in {in_gds}')
        return 2
    placements = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not placements:
        print(f'moved_cell: no placement of {cell_name} in {top.name}')
        return 2
    instance = min(placements, key=lambda placed: (placed.trans.disp.y, placed.trans.disp.x))
    origin = instance.dtrans.disp
    instance.transform(db.DTrans(SITE_UM, 0))
    layout.write(out_gds)
    print(f'moved_cell: {cell_name} at ({origin.x:.2f}, {origin.y:.2f}) um moved {SITE_UM} um east into {out_gds}')
    return 0


if __name__ == '__main__':
    if len(sys.argv) not in (3, 4):
        print('usage: moved_cell.py IN_GDS OUT_GDS [CELL]')
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
