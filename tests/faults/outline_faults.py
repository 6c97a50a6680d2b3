#!/usr/bin/env python3
# ===========================================================================
# outline_faults.py  DEF copies with wide outline or short core
# ===========================================================================

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--folder', required=True)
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

    for name, faulty in (('outline_wide.def', wide), ('outline_short_core.def', short)):
        with open(os.path.join(args.folder, name), 'w') as handle:
            handle.write(faulty)
        print(name)


if __name__ == '__main__':
    main()
