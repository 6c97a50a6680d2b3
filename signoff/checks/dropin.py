#!/usr/bin/env python3
# ===========================================================================
# dropin.py  Outline, pins and feed points against a reference layout
# ===========================================================================

import argparse
import re
import sys
import tomllib

NAME  = 'dropin'
SHOWN = 20

# Point transforms of the DEF orientations, as OpenDB applies them
ORIENTATIONS = {
    'N':  lambda x, y: (x, y),
    'W':  lambda x, y: (-y, x),
    'S':  lambda x, y: (-x, -y),
    'E':  lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}


class Unread(Exception):
    pass


def box(x1, y1, x2, y2):
    return (round(min(x1, x2), 4), round(min(y1, y2), 4), round(max(x1, x2), 4), round(max(y1, y2), 4))


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def points(tokens, start):
    """Points ( x y ) from tokens[start] on, with the index after them."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == '(':
        if index + 3 >= len(tokens) or tokens[index + 3] != ')':
            raise Unread(f'unreadable point near {" ".join(tokens[index:index + 4])}')
        found.append((float(tokens[index + 1]), float(tokens[index + 2])))
        index += 4
    return found, index


def read_def_pin(statement, units):
    """One PINS statement as a dict of its facts and its shapes in um."""
    tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
    if len(tokens) < 2 or tokens[0] != '-':
        raise Unread(f'unreadable pin statement {statement[:80]!r}')
    pin = {'name': tokens[1], 'net': '', 'direction': '', 'use': 'SIGNAL', 'shapes': [], 'at': []}
    ports = [{'shapes': [], 'at': None}]
    index = 2
    while index < len(tokens):
        if tokens[index] != '+':
            raise Unread(f'pin {tokens[1]}: unexpected {tokens[index]}')
        keyword = tokens[index + 1]
        index += 2
        if keyword == 'PORT':
            if ports[-1]['shapes'] or ports[-1]['at']:
                ports.append({'shapes': [], 'at': None})
        elif keyword in ('NET', 'DIRECTION', 'USE'):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == 'SPECIAL':
            pass
        elif keyword in ('LAYER', 'POLYGON'):
            layer = tokens[index]
            index += 1
            while tokens[index] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                index += 2
            found, index = points(tokens, index)
            if keyword == 'LAYER' and len(found) == 2:
                ports[-1]['shapes'].append((layer, 'rect', tuple(found)))
            elif keyword == 'POLYGON' and len(found) >= 3:
                ports[-1]['shapes'].append((layer, 'polygon', tuple(found)))
            else:
                raise Unread(f'pin {tokens[1]}: {keyword} {layer} with {len(found)} points')
        elif keyword in ('PLACED', 'FIXED', 'COVER'):
            found, index = points(tokens, index)
            if len(found) != 1 or tokens[index] not in ORIENTATIONS:
                raise Unread(f'pin {tokens[1]}: unreadable placement')
            ports[-1]['at'] = (found[0], tokens[index])
            index += 1
        else:
            raise Unread(f'pin {tokens[1]}: keyword {keyword} is not read')

    for port in ports:
        if port['shapes'] and not port['at']:
            raise Unread(f'pin {pin["name"]}: a port without a placement')
        if not port['shapes']:
            continue
        (x, y), orient = port['at']
        turn = ORIENTATIONS[orient]
        pin['at'].append((x / units, y / units, orient))
        for layer, kind, corners in port['shapes']:
            moved = [turn(*corner) for corner in corners]
            moved = [((x + dx) / units, (y + dy) / units) for dx, dy in moved]
            if kind == 'rect':
                (x1, y1), (x2, y2) = moved
                pin['shapes'].append((layer, box(x1, y1, x2, y2)))
            else:
                pin['shapes'].append((layer, tuple((round(px, 4), round(py, 4)) for px, py in moved)))
    pin['shapes'].sort()
    return pin


def read_def(path):
    """Die outline and pins of a DEF, read up to the end of its PINS."""
    units = None
    die = None
    pins = {}
    statement = None
    count = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if statement is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = float(line.split()[3])
                elif line.startswith('DIEAREA'):
                    corners, _ = points(line.replace('(', ' ( ').replace(')', ' ) ').split(), 1)
                    die = tuple((x, y) for x, y in corners)
                elif re.match(r'^PINS \d+ ;$', line):
                    count = int(line.split()[1])
                    statement = ''
                continue
            if line == 'END PINS':
                break
            statement += ' ' + line
            if statement.rstrip().endswith(';'):
                if units is None:
                    raise Unread(f'{path} has no UNITS before its PINS')
                pin = read_def_pin(statement.strip().rstrip(';'), units)
                pins[pin['name']] = pin
                statement = ''
        else:
            raise Unread(f'{path} has no complete PINS section')
    if die is None:
        raise Unread(f'{path} has no DIEAREA')
    if count != len(pins):
        raise Unread(f'{path} announces {count} pins and holds {len(pins)}')
    die = tuple((x / units, y / units) for x, y in die)
    return die, pins


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------
def read_lef(path, design):
    """Size, pins and obstructions of the design's macro in a LEF."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf'^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$', text, flags=re.M | re.S)
    if not found:
        raise Unread(f'{path} holds no macro {design}')
    body = found.group(1)
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, flags=re.M)
    if not size:
        raise Unread(f'{path}: {design} has no SIZE')
    macro = {'size': (float(size.group(1)), float(size.group(2))), 'pins': {}, 'obstructions': []}

    for name, pin_body in re.findall(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, flags=re.M | re.S):
        direction = re.search(r'^\s*DIRECTION\s+(\S+)\s*;', pin_body, flags=re.M)
        use = re.search(r'^\s*USE\s+(\S+)\s*;', pin_body, flags=re.M)
        shapes = []
        for port in re.findall(r'^\s*PORT\s*$(.*?)^\s*END\s*$', pin_body, flags=re.M | re.S):
            shapes.extend(lef_shapes(port, f'{path}: pin {name}'))
        if not shapes:
            raise Unread(f'{path}: pin {name} has no shapes')
        antenna = sorted(re.findall(r'^\s*(ANTENNA.*?);', pin_body, flags=re.M))
        macro['pins'][name] = {'direction': direction.group(1) if direction else '', 'use': use.group(1) if use else 'SIGNAL',
                               'shapes': sorted(shapes), 'antenna': antenna}
    obstruction = re.search(r'^\s*OBS\s*$(.*?)^\s*END\s*$', body, flags=re.M | re.S)
    if obstruction:
        macro['obstructions'] = sorted(lef_shapes(obstruction.group(1), f'{path}: OBS'))
    return macro


def lef_shapes(text, where):
    shapes = []
    layer = None
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT' and layer:
            values = [float(word) for word in words[1:] if word != 'MASK']
            if len(values) != 4:
                raise Unread(f'{where}: unreadable RECT {statement.strip()}')
            shapes.append((layer, box(*values)))
        elif words[0] == 'POLYGON' and layer:
            values = [float(word) for word in words[1:]]
            shapes.append((layer, tuple(zip(values[0::2], values[1::2]))))
        else:
            raise Unread(f'{where}: {words[0]} is not read')
    return shapes


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def describe(pin):
    layer, shape = pin['shapes'][0]
    more = f' and {len(pin["shapes"]) - 1} more shapes' if len(pin['shapes']) > 1 else ''
    return f'{pin["direction"]} {layer} {shape}{more}'


def compare_pins(grade, reference, what, keys):
    """Differences between two pin tables, one text per pin."""
    differences = []
    for name in sorted(set(reference) - set(grade)):
        differences.append(f'{what} {name} missing')
    for name in sorted(set(grade) - set(reference)):
        differences.append(f'{what} {name} added')
    for name in sorted(set(grade) & set(reference)):
        changed = [key for key in keys if grade[name][key] != reference[name][key]]
        if changed:
            differences.append(f'{what} {name} differs in {", ".join(changed)}: '
                               f'{describe(grade[name])} for {describe(reference[name])}')
    return differences


def supply(pin):
    return pin['use'] in ('POWER', 'GROUND')


def on_shape(point, shapes):
    x, y = point
    return any(len(shape) == 4 and shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3] for shape in shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--reference-def', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--reference-lef', required=True)
    parser.add_argument('--sources', required=True)
    parser.add_argument('--design', default='kirkwall_auth')
    args = parser.parse_args()

    try:
        die, pins = read_def(args.layout)
        reference_die, reference_pins = read_def(args.reference_def)
        macro = read_lef(args.lef, args.design)
        reference_macro = read_lef(args.reference_lef, args.design)
        with open(args.sources, 'rb') as handle:
            sources = tomllib.load(handle)['power']['sources']
    except (OSError, ValueError, KeyError, IndexError, Unread, tomllib.TOMLDecodeError) as error:
        print(f'FAIL  {NAME}  cannot read the views: {error}')
        sys.exit(1)

    failures = []
    notes = []
    keys = ('net', 'direction', 'use', 'shapes', 'at')

    # Die
    width = max(x for x, _ in die) - min(x for x, _ in die)
    height = max(y for _, y in die) - min(y for _, y in die)
    print(f'die          {width:.3f} x {height:.3f} um, reference {"equal" if die == reference_die else reference_die}')
    if die != reference_die:
        failures.append(f'die {die} for {reference_die}')

    # Signal and supply pins of the DEF
    signals = {name: pin for name, pin in pins.items() if not supply(pin)}
    reference_signals = {name: pin for name, pin in reference_pins.items() if not supply(pin)}
    supplies = {name: pin for name, pin in pins.items() if supply(pin)}
    reference_supplies = {name: pin for name, pin in reference_pins.items() if supply(pin)}
    differences = compare_pins(signals, reference_signals, 'signal pin', keys)
    print(f'signal pins  {len(signals)} in the DEF, {len(reference_signals)} in the reference, {len(differences)} differ')
    differences += compare_pins(supplies, reference_supplies, 'supply pin', keys)
    for name in sorted(supplies):
        print(f'supply pin   {name} {supplies[name]["use"]}, {len(supplies[name]["shapes"])} shapes')
    if not supplies:
        differences.append('no supply pins in the DEF')
    failures += differences

    # Feed points of the chip grid
    for net, feeds in sorted(sources.items()):
        shapes = supplies.get(net, {'shapes': []})['shapes']
        missed = [(layer, x, y) for layer, x, y in feeds
                  if not on_shape((x, y), [shape for shape_layer, shape in shapes if shape_layer == layer])]
        print(f'feed points  {net} {len(feeds) - len(missed)} of {len(feeds)} on a pin of {net}')
        if missed:
            failures.append(f'{len(missed)} feed points of {net} off its pins, such as {missed[0]}')

    # LEF abstract
    print(f'LEF size     {macro["size"][0]} x {macro["size"][1]} um, reference '
          f'{"equal" if macro["size"] == reference_macro["size"] else reference_macro["size"]}')
    if macro['size'] != reference_macro['size']:
        failures.append(f'LEF size {macro["size"]} for {reference_macro["size"]}')
    lef_differences = compare_pins(macro['pins'], reference_macro['pins'], 'LEF pin', ('direction', 'use', 'shapes'))
    print(f'LEF pins     {len(macro["pins"])} in the LEF, {len(reference_macro["pins"])} in the reference, '
          f'{len(lef_differences)} differ')
    failures += lef_differences
    antenna = [name for name in macro['pins'] if name in reference_macro['pins']
               and macro['pins'][name]['antenna'] != reference_macro['pins'][name]['antenna']]
    if antenna:
        notes.append(f'antenna figures differ on {len(antenna)} pins')
    if macro['obstructions'] != reference_macro['obstructions']:
        layers = sorted({layer for layer, _ in set(macro['obstructions']) ^ set(reference_macro['obstructions'])})
        notes.append(f'obstructions differ on {", ".join(layers)}')
    else:
        print(f'obstructions {len(macro["obstructions"])} shapes, equal')

    for difference in failures[:SHOWN]:
        print(f'  {difference}')
    if len(failures) > SHOWN:
        print(f'  and {len(failures) - SHOWN} more differences')
    for note in notes:
        print(f'note: {note}')
    figures = (f'die {width:.2f} x {height:.2f} um, {len(signals)} signal pins, {len(supplies)} supply pins, '
               f'{sum(len(feeds) for feeds in sources.values())} feed points, LEF {len(macro["pins"])} pins')
    if failures:
        counted = f'{len(failures)} difference' + ('s' if len(failures) > 1 else '')
        print(f'FAIL  {NAME}  {counted}, first: {failures[0]}')
        sys.exit(1)
    print(f'PASS  {NAME}  {figures}, equal to the reference{"; " + "; ".join(notes) if notes else ""}')


if __name__ == '__main__':
    try:
        main()
    except Exception as error:
        print(f'FAIL  {NAME}  crashed: {error!r}')
        sys.exit(1)
