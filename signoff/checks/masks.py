#!/usr/bin/env python3
# ===========================================================================
# masks.py  Layer-by-layer comparison of two GDS files
# ===========================================================================

import argparse
import hashlib
import sys
import xml.etree.ElementTree as tree
from collections import Counter

import klayout.db as db

# A metal-only change may alter the drawn shapes, labels, pins, fill and
# text of the metals and vias from Metal1 up. Every other layer must be
# the same in both files, and so must the other datatypes of the metals
# (resistor, slit, no-fill and mask marks), which steer extraction, fill
# and mask making.
METALS = ('Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5',
          'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2')
METAL_PURPOSES = ('drawing', 'label', 'pin', 'filler', 'text')


def fail(message):
    print(f'FAIL  masks  {message}')
    sys.exit(1)


def layer_names(properties):
    """Name of each (layer, datatype) in the kit's layer properties."""
    names = {}
    for entry in tree.parse(properties).getroot().iter('properties'):
        name = entry.findtext('name') or ''
        source = (entry.findtext('source') or '').split('@')[0]
        if '.' in name and '/' in source:
            layer, datatype = source.split('/')
            names[(int(layer), int(datatype))] = name
    if not names:
        fail(f'no layers named in {properties}')
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f'cannot read {path}: {error}')
    tops = [cell for cell in layout.top_cells() if not top_name or cell.name == top_name]
    if len(tops) != 1:
        fail(f'{len(tops)} top cells match in {path}')
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = (info.layer, info.datatype)
    return layout, tops[0], layers


# ---------------------------------------------------------------------------
# Shapes and placements as text
# ---------------------------------------------------------------------------
# Both files are written by the same stream, so a shape that did not change
# has the same text in both. A box and a polygon both become polygons.
def shape_text(shape, transform):
    if shape.is_text():
        return f'text {shape.text.transformed(transform)}', None
    polygon = shape.polygon
    if polygon is None:
        return f'other {shape}', None
    polygon = polygon.transformed(transform)
    return f'polygon {polygon}', polygon


def placement(instance):
    text = str(instance.cplx_trans)
    if instance.is_regular_array():
        text += f' array {instance.a} {instance.b} {instance.na} {instance.nb}'
    return text


def digests(layout, top, layers):
    """Digest of each cell's whole content, whatever the names of its cells."""
    identity = db.ICplxTrans()
    digest = {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        items = [f'{layers[layer]} {shape_text(shape, identity)[0]}'
                 for layer in layers for shape in cell.shapes(layer).each()]
        items += [f'{digest[instance.cell_index]} {placement(instance)}' for instance in cell.each_inst()]
        items.sort()
        digest[index] = hashlib.sha1('\n'.join(items).encode()).hexdigest()
    return digest


# ---------------------------------------------------------------------------
# One file's shapes, one by one
# ---------------------------------------------------------------------------
class Side:
    def __init__(self, path, top_name):
        self.layout, self.top, self.layers = read(path, top_name)
        self.digest = digests(self.layout, self.top, self.layers)
        self.shapes = {key: Counter() for key in self.layers.values()}
        self.polygons = {}
        identity = db.ICplxTrans()
        for layer, key in self.layers.items():
            for shape in self.top.shapes(layer).each():
                self.count(key, *shape_text(shape, identity))
        self.placements = Counter()
        self.instances = {}
        for instance in self.top.each_inst():
            key = (self.digest[instance.cell_index], placement(instance))
            self.placements[key] += 1
            self.instances.setdefault(key, []).append(instance)

    def count(self, key, text, polygon):
        self.shapes[key][text] += 1
        if polygon is not None:
            self.polygons[text] = polygon

    def flatten(self, instance):
        """Counts every shape under one placement."""
        cell = self.layout.cell(instance.cell_index)
        for member in instance.cell_inst.each_cplx_trans():
            for layer, key in self.layers.items():
                walk = cell.begin_shapes_rec(layer)
                while not walk.at_end():
                    self.count(key, *shape_text(walk.shape(), member * walk.trans()))
                    walk.next()

    def window(self, key, windows):
        """Merged shapes of one layer within the windows."""
        index = self.layout.find_layer(*key)
        if index is None:
            return db.Region()
        walk = db.RecursiveShapeIterator(self.layout, self.top, index, windows, False)
        return db.Region(walk) & windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='GDS before the change')
    parser.add_argument('--after', required=True, help='GDS after the change')
    parser.add_argument('--layers', required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument('--top', help='top cell, if a file holds several')
    parser.add_argument('--hold', nargs='*', default=[], metavar='LAYER',
                        help='metal layers that must not change either')
    args = parser.parse_args()

    names = layer_names(args.layers)
    unknown = [name for name in args.hold if name not in METALS]
    if unknown:
        fail(f'--hold names no metal or via layer: {" ".join(unknown)}')
    before = Side(args.before, args.top)
    after = Side(args.after, args.top)

    # Placements of the same content in the same place are equal in both
    # files. The others are flattened, and their shapes counted one by one
    # with those drawn in the top cell.
    for side, other in ((before, after), (after, before)):
        for key, number in (side.placements - other.placements).items():
            for instance in side.instances[key][:number]:
                side.flatten(instance)

    # ---------------------------------------------------------------------------
    # Report
    # ---------------------------------------------------------------------------
    # The XOR is taken only around the shapes that differ, since every
    # other shape is in both files
    print(f'before  {args.before}')
    print(f'after   {args.after}')
    print(f'{"layer":<9}{"name":<22}{"only before":>12}{"only after":>12}{"XOR um2":>12}  verdict')
    metal_changed = []
    held_changed = []
    dbu = before.layout.dbu
    for key in sorted(set(before.layers.values()) | set(after.layers.values())):
        name = names.get(key, 'unnamed')
        layer_name, _, purpose = name.partition('.')
        removed = before.shapes.get(key, Counter()) - after.shapes.get(key, Counter())
        added = after.shapes.get(key, Counter()) - before.shapes.get(key, Counter())
        windows = db.Region()
        for text, side in [(text, before) for text in removed] + [(text, after) for text in added]:
            if text in side.polygons:
                windows.insert(side.polygons[text].bbox().enlarged(1, 1))
        windows.merge()
        xor = (before.window(key, windows) ^ after.window(key, windows)).area() * dbu * dbu
        if not removed and not added:
            verdict = 'same'
        elif layer_name in METALS and purpose in METAL_PURPOSES and layer_name not in args.hold:
            verdict = 'changed, metal'
            metal_changed.append(name)
        else:
            verdict = 'CHANGED, must be held'
            held_changed.append(f'{name} ({key[0]}/{key[1]}) {sum(removed.values())} and {sum(added.values())}')
        print(f'{key[0]:>4}/{key[1]:<4}{name:<22}{sum(removed.values()):>12}{sum(added.values()):>12}{xor:>12.3f}  {verdict}')

    if held_changed:
        fail(f'{len(held_changed)} held layers changed: {"; ".join(held_changed)}')
    print(f'PASS  masks  {len(metal_changed)} metal layers changed '
          f'({", ".join(metal_changed) or "none"}), every other layer the same')
    return 0


if __name__ == '__main__':
    sys.exit(main())
