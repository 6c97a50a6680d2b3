#!/usr/bin/env python3
# ===========================================================================
# clock_faults.py  Loaded clock nets and tight clock-slew SDC
# ===========================================================================

import argparse
import re
import sys


def loaded_leaf(source, target, extra_pf, sram=None):
    """Add a lumped load to the first clock net that drives flop clock pins, or an SRAM's of that master."""
    sink = rf'^\*I \S+:A_CLK I \*D {re.escape(sram)}\b' if sram else r'^\*I \S+:CLK I'

    with open(source) as handle:
        text = handle.read()
    unit = re.search(r'^\*C_UNIT\s+(\S+)\s+(\S+)', text, flags=re.M)
    scale = {'PF': 1.0, 'FF': 1e3}.get(unit.group(2).upper()) if unit else None
    if scale is None:
        sys.exit(f'no readable *C_UNIT in {source}')
    extra = extra_pf * scale / float(unit.group(1))
    names = dict(re.findall(r'^(\*\d+)\s+(\S+)$', text.split('*D_NET', 1)[0], flags=re.M))
    for net in re.finditer(r'^\*D_NET (\S+) (\S+)\n\*CONN\n(.*?)^\*CAP\n(\S+) (\S+) (\S+)\n', text, flags=re.M | re.S):
        connections = net.group(3)
        if not re.search(sink, connections, flags=re.M) or not re.search(r'^\*I \S+ O', connections, flags=re.M):
            continue
        name = names.get(net.group(1), net.group(1))
        header = f'*D_NET {net.group(1)} {float(net.group(2)) + extra}\n*CONN\n{connections}*CAP\n'
        first = f'{net.group(4)} {net.group(5)} {float(net.group(6)) + extra}\n'
        with open(target, 'w') as handle:
            handle.write(text[:net.start()] + header + first + text[net.end():])
        print(f'{name} loaded with {extra_pf} pF more')
        return
    sys.exit(f'no net drives {"the clock pin of " + sram if sram else "flop clock pins"} in {source}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('kind', choices=['spef', 'sdc'])
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--extra-pf', dest='extra_pf', type=float, default=2.0)
    parser.add_argument('--limit', default='0.05')
    parser.add_argument('--sram', help='load the clock net of the first SRAM of this master instead')
    args = parser.parse_args()

    if args.kind == 'spef':
        loaded_leaf(args.source, args.target, args.extra_pf, args.sram)
        return
    with open(args.source) as handle:
        text = handle.read()
    with open(args.target, 'w') as handle:
        handle.write(text + f'\nset_max_transition {args.limit} -clock_path [get_clocks clk]\n')


if __name__ == '__main__':
    main()
