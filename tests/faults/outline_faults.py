#!/usr/bin/env python3
# ===========================================================================
# outline_faults.py  DEF copies with wide outline, short core or surplus cells
# ===========================================================================

import argparse
import math
import os
import re
import sys


def read_lefs(paths):
    """Size and class of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r'^(MACRO|SITE)[ \t]+(\S+)[ \t]*$(.*?)^END[ \t]+\2[ \t]*$', text, flags=re.M | re.S):
            size = re.search(r'\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == 'SITE':
                sites[name] = (width, height)
            else:
                classes = re.search(r'\bCLASS\s+([^;]+);', body)
                classes = classes.group(1).split() if classes else []
                if re.search(r'^\s*PIN\s+CLK\s*$', body, flags=re.M):
                    classes.append('CLOCKED')
                macros[name] = (width, height, classes)
    return macros, sites


def grown_cells(text, lefs, bound):
    """Copies of the largest unclocked core cell, half a point over the bound."""
    macros, sites = read_lefs(lefs)
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, flags=re.M).group(1))
    boxes = []
    for site, x, y, count, step in re.findall(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;', text, flags=re.M):
        width, height = sites[site]
        boxes.append((int(x) / units, int(y) / units, int(x) / units + int(count) * max(int(step) / units, width),
                      int(y) / units + height))
    if not boxes:
        sys.exit('no horizontal ROW statements')
    core = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
           (max(box[3] for box in boxes) - min(box[1] for box in boxes))

    section = re.search(r'^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS', text, flags=re.M | re.S)
    used = 0.0
    for master in re.findall(r'^\s*- \S+ (\S+)', section.group(2), flags=re.M):
        width, height, kind = macros[master]
        if kind[:2] != ['CORE', 'SPACER']:
            used += width * height
    utilization = 100 * used / core

    cells = [(width * height, name) for name, (width, height, kind) in macros.items() if kind == ['CORE']]
    area, cell = max(cells)
    count = max(1, math.ceil(((bound + 0.5) * core / 100 - used) / area))
    # Placed below the die, so that only the utilization of a placed check changes
    below = min(box[1] for box in boxes) * units - 100 * units
    added = ''.join(f'    - grown_{index} {cell} + PLACED ( 0 {below:.0f} ) N ;\n' for index in range(count))
    total = int(section.group(1)) + count
    grown = text[:section.start()] + f'COMPONENTS {total} ;\n' + section.group(2) + added + text[section.end(2):]
    print(f'utilization {utilization:.2f}% before, {100 * (used + count * area) / core:.2f}% with {count} {cell}')
    return grown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--folder', required=True)
    parser.add_argument('--lefs', nargs='+', default=[])
    parser.add_argument('--over', type=float, help='utilization bound in percent to exceed')
    args = parser.parse_args()

    with open(args.layout) as handle:
        text = handle.read()
    os.makedirs(args.folder, exist_ok=True)

    # Die 10% wider: the aspect fails, the core is unchanged
    die = re.compile(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', re.M)
    found = die.search(text)
    if not found:
        sys.exit('no rectangular DIEAREA')
    left, bottom, right, top = (int(value) for value in found.groups())
    wider = left + round((right - left) * 1.1)
    wide = die.sub(f'DIEAREA ( {left} {bottom} ) ( {wider} {top} ) ;', text, count=1)

    # Rows of the upper half removed: the core halves, utilization doubles
    rows = re.findall(r'^ROW \S+ \S+ -?\d+ (-?\d+) .*$', text, flags=re.M)
    if not rows:
        sys.exit('no ROW statements')
    middle = (min(int(row) for row in rows) + max(int(row) for row in rows)) / 2
    short = re.sub(r'^ROW \S+ \S+ -?\d+ (-?\d+) .*\n',
                   lambda row: '' if int(row.group(1)) > middle else row.group(0), text, flags=re.M)

    faults = [('outline_wide.def', wide), ('outline_short_core.def', short)]
    if args.over is not None:
        faults.append(('outline_over_bound.def', grown_cells(text, args.lefs, args.over)))

    for name, faulty in faults:
        with open(os.path.join(args.folder, name), 'w') as handle:
            handle.write(faulty)
        print(name)


if __name__ == '__main__':
    main()
