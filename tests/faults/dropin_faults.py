#!/usr/bin/env python3
# ===========================================================================
# dropin_faults.py  DEF copy with one signal pin moved
# ===========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--shift', type=float, default=0.96, help='move along the pin edge in um')
    args = parser.parse_args()

    with open(args.layout) as handle:
        text = handle.read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, flags=re.M).group(1))
    die = [int(value) for value in re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, flags=re.M).groups()]
    pins = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, flags=re.M | re.S)
    if not pins:
        sys.exit('no PINS section')

    # The first signal pin with a placement of its own
    for statement in re.finditer(r'^\s*- (\S+) .*?;\s*$', pins.group(1), flags=re.M | re.S):
        body = statement.group(0)
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', body)
        if '+ SPECIAL' in body or 'USE POWER' in body or 'USE GROUND' in body or not place:
            continue
        x, y = int(place.group(2)), int(place.group(3))
        step = round(args.shift * units)
        north_or_south = min(abs(y - die[1]), abs(die[3] - y)) < min(abs(x - die[0]), abs(die[2] - x))
        moved = (x + step, y) if north_or_south else (x, y + step)
        body = body[:place.start()] + f'+ {place.group(1)} ( {moved[0]} {moved[1]} )' + body[place.end():]
        start = pins.start(1) + statement.start()
        end = pins.start(1) + statement.end()
        with open(args.output, 'w') as handle:
            handle.write(text[:start] + body + text[end:])
        print(f'{statement.group(1)} moved by {args.shift} um from ({x / units}, {y / units})')
        return
    sys.exit('no signal pin with a placement')


if __name__ == '__main__':
    main()
