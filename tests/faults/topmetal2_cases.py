#!/usr/bin/env python3
# ===========================================================================
# topmetal2_cases.py  Small GDS files with TopMetal2 line pairs
# ===========================================================================
# Each file holds two parallel lines on TopMetal2 (134/0), in a cell placed
# under the top one. The name says how many TM2.bR pairs the check must
# find in it.

import argparse
import os

import klayout.db as db

# name: (width of line A, width of line B, space, parallel run), in um
CASES = {
    'tm2_spaced_0': (10.0, 10.0, 6.0, 100.0),
    'tm2_close_1': (10.0, 10.0, 3.0, 100.0),
    'tm2_close_narrow_1': (10.0, 2.0, 3.0, 100.0),
    'tm2_short_run_0': (10.0, 10.0, 3.0, 40.0),
    'tm2_both_narrow_0': (4.0, 4.0, 3.0, 100.0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    for name, (first, second, space, run) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(name)
        lines = layout.create_cell('lines')
        metal = layout.layer(134, 0)
        lines.shapes(metal).insert(db.DBox(0, 0, run, first))
        lines.shapes(metal).insert(db.DBox(0, first + space, run, first + space + second))
        top.insert(db.DCellInstArray(lines.cell_index(), db.DTrans(db.DVector(20, 20))))
        layout.write(os.path.join(args.folder, f'{name}.gds'))
        print(f'{name}.gds')


if __name__ == '__main__':
    main()
