#!/usr/bin/env python3
# ===========================================================================
# topmetal2.py  Nothing on TopMetal2, and its wide-line spacing
# ===========================================================================

import argparse
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

# Rule TM2.bR of the kit: 5 um between TopMetal2 lines where one is wider
# than 5 um and they run side by side for more than 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
METAL_PURPOSES = ('drawing', 'pin', 'filler')


def fail(message):
    print(f'FAIL  topmetal2  {message}')
    sys.exit(1)


def topmetal2_layers(properties):
    """(layer, datatype) of each TopMetal2 purpose in the kit's layer properties."""
    layers = {}
    for entry in tree.parse(properties).getroot().iter('properties'):
        name = entry.findtext('name') or ''
        source = entry.findtext('source') or ''
        if name.startswith('TopMetal2.') and '/' in source:
            layer, datatype = source.split('@')[0].split('/')
            layers[name.split('.', 1)[1]] = (int(layer), int(datatype))
    if 'drawing' not in layers:
        fail(f'no TopMetal2.drawing in {properties}')
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--layers', required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument('--top', help='top cell, if the file holds several')
    args = parser.parse_args()

    layers = topmetal2_layers(args.layers)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f'cannot read {args.gds}: {error}')
    tops = [cell for cell in layout.top_cells() if not args.top or cell.name == args.top]
    if len(tops) != 1:
        fail(f'{len(tops)} top cells match in {args.gds}')
    top = tops[0]
    micron = round(1 / layout.dbu)

    # Every shape on the TopMetal2 layer number, whatever its datatype
    number = layers['drawing'][0]
    shapes = 0
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        shapes += sum(1 for _ in top.begin_shapes_rec(index).each())
        if (info.layer, info.datatype) in [layers.get(purpose) for purpose in METAL_PURPOSES]:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()

    # Wide parts survive an opening by half the width
    half = round(WIDE_UM / 2 * micron) + 1
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(round(SPACE_UM * micron), False, db.Metrics.Projection, None,
                              round(RUN_UM * micron) + 1)
    violations = [pair for pair in pairs.each()
                  if not db.Edges([pair.first, pair.second]).interacting(wide).is_empty()]
    for pair in violations[:5]:
        box = pair.bbox().to_dtype(layout.dbu)
        print(f'TM2.bR at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}), '
              f'{pair.distance() / micron:.2f} um apart')

    figures = f'{shapes} shapes on TopMetal2 (layer {number}), {len(violations)} TM2.bR pairs, in {top.name}'
    if shapes or violations:
        fail(figures)
    print(f'PASS  topmetal2  {figures}')


if __name__ == '__main__':
    try:
        main()
    except Exception as error:
        fail(f'crashed: {error!r}')
