#!/usr/bin/env python3
# ===========================================================================
# scan_faults.py  Faulty copies of a stitched netlist
# ===========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'signoff', 'checks'))
import netlist as reader  # noqa: E402
import scan_shift  # noqa: E402

PLAIN_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*')


def reference(design, net):
    """Verilog text that names a net of the reader."""
    if net.startswith("1'b"):
        return net
    match = re.fullmatch(r'(.+)\[(\d+)\]', net)
    if match and match.group(1) in design.widths and design.widths[match.group(1)]:
        base = match.group(1)
        return f'{base}[{match.group(2)}]' if PLAIN_NAME.fullmatch(base) else f'\\{base} [{match.group(2)}]'
    return net if PLAIN_NAME.fullmatch(net) else f'\\{net} '


def set_pin(text, instance, pin, value):
    name = instance if PLAIN_NAME.fullmatch(instance) else '\\' + instance
    start = re.search(r'\s' + re.escape(name) + r'\s*\(', text)
    if not start:
        sys.exit(f'instance {instance} not found')
    connection = re.compile(r'\.' + re.escape(pin) + r'\s*\(')
    found = connection.search(text, start.end())
    if not found or text.find(';', start.end()) < found.start():
        sys.exit(f'pin {instance}/{pin} not found')
    depth = 1
    end = found.end()
    while depth:
        depth += {'(': 1, ')': -1}.get(text[end], 0)
        end += 1
    return text[:found.end()] + value + text[end - 1:]


def drive_port(text, design, graph, port, value):
    """Drive an output port bit from another net, at its assign or buffer."""
    match = re.fullmatch(r'(\w+)\[(\d+)\]', port)
    assign = re.compile(r'assign\s+' + re.escape(match.group(1)) + r'\s*\[\s*' + match.group(2) + r'\s*\]\s*=\s*[^;]*;')
    if assign.search(text):
        return assign.sub(lambda _: f'assign {port} = {value};', text)
    driver = graph.driver.get(design.canonical(port))
    through = graph.cells[driver[0].cell].pass_through() if driver else None
    if not through:
        sys.exit(f'{port} is driven neither by an assign nor by a buffer')
    return set_pin(text, driver[0].name, through[0], value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--rtl', nargs='+', required=True)
    parser.add_argument('--folder', required=True)
    args = parser.parse_args()

    cells = reader.read_cells(args.liberty)
    design = reader.read_netlist(args.netlist)
    graph = reader.Graph(design, cells)
    with open(args.netlist) as handle:
        text = handle.read()
    output_ports = {}
    for bit in graph.port_bits('scan_out'):
        output_ports.setdefault(design.canonical(bit), []).append(bit)
    chains = []
    for index in range(8):
        members, _, problem = scan_shift.trace_chain(graph, index, 'scan_in', 'scan_out', output_ports)
        if problem:
            sys.exit(f'the netlist is not clean: chain {index} {problem}')
        chains.append([instance for instance, _ in members])
    first_stage = scan_shift.first_stage_pattern(args.rtl, ['kw_sync', 'kw_reset_sync'], 'stage1')
    os.makedirs(args.folder, exist_ok=True)

    def net_of(instance, pin):
        return reference(design, graph.net_of(instance, pin))

    def move_to_end(flop, chain):
        """Take a flop out of its chain and stitch it after the last flop of another."""
        source = next(members for members in chains if flop in members)
        position = source.index(flop)
        moved = text
        if position + 1 < len(source):
            moved = set_pin(moved, source[position + 1].name, 'SCD', net_of(flop, 'SCD'))
        moved = set_pin(moved, flop.name, 'SCD', net_of(chains[chain][-1], 'Q'))
        return drive_port(moved, design, graph, f'scan_out[{chain}]', net_of(flop, 'Q'))

    middle = chains[0][len(chains[0]) // 2]
    stages = [flop for flop in chains[7][:-1] if first_stage.search(flop.name)]
    if not stages:
        sys.exit('chain 7 holds no synchronizer first stage to move')
    faults = {
        'scan_broken': set_pin(text, middle.name, 'SCD', "1'b0"),
        'scan_enable_low': set_pin(text, middle.name, 'SCE', "1'b0"),
        'scan_sync_end': move_to_end(stages[0], 7),
        'scan_mixed': move_to_end(chains[0][0], 7),
    }
    for name, faulty in faults.items():
        with open(os.path.join(args.folder, f'{name}.v'), 'w') as handle:
            handle.write(faulty)
        print(f'{name}.v')


if __name__ == '__main__':
    main()
