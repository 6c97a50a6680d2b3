#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py  Scan chain trace and shift simulation
# ===========================================================================

import argparse
import os
import random
import re
import subprocess
import sys

import netlist as reader

CLOCK_TO_Q_NS = 0.1
EXTRA_BITS = 64


def fail(message):
    print(f'FAIL  scan_shift  {message}')
    sys.exit(1)


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------
def reached(graph, start, inverted, output_ports):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    found = []
    seen = set()
    stack = [(start, inverted)]
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in output_ports.get(net, []):
            found.append(('port', port, inverted))
        for instance, pin in graph.loads.get(net, []):
            cell = graph.cells[instance.cell]
            through = cell.pass_through()
            if through:
                output = graph.net_of(instance, cell.outputs()[0])
                if output:
                    stack.append((output, inverted ^ through[1]))
            elif pin == cell.scan_in:
                found.append(('flop', instance, inverted))
    return found


def trace_chain(graph, index, scan_in, scan_out, output_ports):
    net = graph.netlist.canonical(f'{scan_in}[{index}]')
    found = reached(graph, net, False, output_ports)
    members = []
    visited = set()
    while True:
        flops = [item for item in found if item[0] == 'flop']
        ports = [item for item in found if item[0] == 'port']
        after = members[-1][0].name if members else f'{scan_in}[{index}]'
        if len(flops) + len(ports) > 1:
            return members, None, f'forks after {after}'
        if ports:
            if ports[0][1] != f'{scan_out}[{index}]':
                return members, None, f'reaches {ports[0][1]}'
            return members, ports[0][2], None
        if not flops:
            return members, None, f'broken after {after}'
        instance, inverted = flops[0][1], flops[0][2]
        if instance.name in visited:
            return members, None, f'loops at {instance.name}'
        visited.add(instance.name)
        members.append((instance, inverted))
        cell = graph.cells[instance.cell]
        found = []
        for pin in cell.outputs():
            output = graph.net_of(instance, pin)
            if output:
                found += reached(graph, output, inverted ^ (pin in cell.inverting_outputs), output_ports)


def clock_root(graph, instance, input_ports):
    cell = graph.cells[instance.cell]
    net = graph.net_of(instance, cell.clock)
    for _ in range(1000):
        if net is None:
            return 'unconnected'
        if net in input_ports:
            return input_ports[net]
        driver = graph.driver.get(net)
        if driver is None:
            return f'undriven net {net}'
        source, pin = driver
        source_cell = graph.cells[source.cell]
        through = source_cell.pass_through()
        if through:
            net = graph.net_of(source, through[0])
        elif source_cell.is_gate:
            net = graph.net_of(source, source_cell.gate_clock)
        else:
            return f'{source.name}/{pin}'
    return 'too deep'


def tied_clock(graph, instance):
    net = graph.net_of(instance, graph.cells[instance.cell].clock)
    driver = graph.driver.get(net) if net else None
    return driver is not None and re.match(r'sg13g2_tie', driver[0].cell) is not None


def first_stage_pattern(rtl_files, modules, register):
    """Flops that are the first stage of a synchronizer, by instance name."""
    names = set()
    instance = re.compile(r'\b(' + '|'.join(modules) + r')\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(')
    for path in rtl_files:
        with open(path) as handle:
            text = re.sub(r'//[^\n]*', '', handle.read())
        names.update(match.group(2) for match in instance.finditer(text))
    if not names:
        fail(f'no instance of {", ".join(modules)} found in the RTL')
    return re.compile(r'(^|\.)(' + '|'.join(sorted(names)) + r')\.' + register + r'\b')


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def delayed_cell_models(source, target, cells):
    """Copy of the cell models with a clock-to-Q delay on every flop.

    With zero-delay models a flop behind a deeper branch of the clock tree
    takes its neighbour's new value, so a chain would lose bits.
    """
    with open(source) as handle:
        text = handle.read()
    flops = {name for name, cell in cells.items() if cell.is_flop}
    patched = set()

    def patch(match):
        body = match.group(0)
        name = match.group(1)
        if name not in flops:
            return body
        outputs = '|'.join(cells[name].outputs())
        body, count = re.subn(r'^(\s*)(buf|not)\s*\(\s*(' + outputs + r')\s*,',
                              rf'\1\2 #({CLOCK_TO_Q_NS}) (\3,', body, flags=re.M)
        if count:
            patched.add(name)
        return body

    text = re.sub(r'^module\s+(\w+).*?^endmodule', patch, text, flags=re.S | re.M)
    missing = sorted(flops & set(re.findall(r'^module\s+(\w+)', text, flags=re.M)) - patched)
    if missing:
        fail(f'cannot delay the outputs of {", ".join(missing)}')
    with open(target, 'w') as handle:
        handle.write(text)


def write_bench(path, design, args, cycles):
    lines = ['`timescale 1ns/1ps', 'module scan_shift_tb;']
    clocks = args.clocks.split(',')
    high = args.high.split(',')
    connections = []
    for port, way in design.ports.items():
        width = design.widths.get(port)
        vector = f'[{width[0]}:{width[1]}] ' if width else ''
        if way == 'input':
            value = '1' if port in high else '0'
            lines.append(f'  reg {vector}{port} = {{{bits(width)}{{1\'b{value}}}}};')
        else:
            lines.append(f'  wire {vector}{port};')
        connections.append(f'.{port}({port})')
    chains = args.chains
    lines += [
        f'  reg [{chains - 1}:0] pattern [0:{cycles - 1}];',
        f'  reg [{chains - 1}:0] expected [0:{cycles - 1}];',
        f'  reg [{chains - 1}:0] care [0:{cycles - 1}];',
        f'  integer errors [0:{chains - 1}];',
        f'  integer checked [0:{chains - 1}];',
        '  integer cycle;',
        '  integer chain;',
        f'  {design.module} dut ({", ".join(connections)});',
        '  initial begin',
        '    $readmemb("pattern.mem", pattern);',
        '    $readmemb("expected.mem", expected);',
        '    $readmemb("care.mem", care);',
        f'    for (chain = 0; chain < {chains}; chain = chain + 1) begin',
        '      errors[chain] = 0;',
        '      checked[chain] = 0;',
        '    end',
        f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
        f'      {args.scan_in} = pattern[cycle];',
        f'      #20 {" ".join(f"{clock} = 1;" for clock in clocks)}',
        f'      #15 for (chain = 0; chain < {chains}; chain = chain + 1) begin',
        '        if (care[cycle][chain]) begin',
        '          checked[chain] = checked[chain] + 1;',
        f'          if ({args.scan_out}[chain] !== expected[cycle][chain]) begin',
        '            if (errors[chain] < 3)',
        f'              $display("MISMATCH chain %0d cycle %0d expected %b got %b", chain, cycle, expected[cycle][chain], {args.scan_out}[chain]);',
        '            errors[chain] = errors[chain] + 1;',
        '          end',
        '        end',
        '      end',
        f'      #5 {" ".join(f"{clock} = 0;" for clock in clocks)}',
        '    end',
        f'    for (chain = 0; chain < {chains}; chain = chain + 1)',
        '      $display("CHAIN %0d checked %0d errors %0d", chain, checked[chain], errors[chain]);',
        '    $finish;',
        '  end',
        'endmodule',
    ]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def bits(width):
    return abs(width[0] - width[1]) + 1 if width else 1


def write_vectors(folder, chains, cycles, seed):
    generator = random.Random(seed)
    count = len(chains)
    pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    expected = [[0] * count for _ in range(cycles)]
    care = [[0] * count for _ in range(cycles)]
    for index, (length, inverted) in enumerate(chains):
        for cycle in range(cycles):
            source = cycle + 1 - length
            if source >= 0:
                expected[cycle][index] = pattern[source][index] ^ inverted
                care[cycle][index] = 1
    for name, rows in (('pattern', pattern), ('expected', expected), ('care', care)):
        with open(os.path.join(folder, f'{name}.mem'), 'w') as handle:
            for row in rows:
                handle.write(''.join(str(bit) for bit in reversed(row)) + '\n')


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--cell-models', required=True, help='kit cell models, read after the primitives')
    parser.add_argument('--primitives', required=True)
    parser.add_argument('--macro-models', nargs='*', default=[])
    parser.add_argument('--rtl', nargs='+', required=True)
    parser.add_argument('--synchronizers', default='kw_sync,kw_reset_sync,kw_request_reg')
    parser.add_argument('--first-stage', default='stage1')
    parser.add_argument('--clocks', default='clk,pclk')
    parser.add_argument('--high', default='scan_en,test_mode,rst_n,presetn')
    parser.add_argument('--scan-in', dest='scan_in', default='scan_in')
    parser.add_argument('--scan-out', dest='scan_out', default='scan_out')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--folder', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=3600)
    args = parser.parse_args()

    try:
        cells = reader.read_cells(args.liberty)
        design = reader.read_netlist(args.netlist)
    except (OSError, reader.ReadError, ValueError, IndexError) as error:
        fail(f'cannot read the inputs: {error}')
    graph = reader.Graph(design, cells)

    # Chain ends from the ports
    ports = {port: bits(design.widths.get(port)) for port in (args.scan_in, args.scan_out) if port in design.ports}
    if ports.get(args.scan_in) != args.chains or ports.get(args.scan_out) != args.chains:
        fail(f'{args.chains} chains expected, ports give {ports}')
    output_ports = {}
    input_ports = {}
    for port, way in design.ports.items():
        for bit in graph.port_bits(port):
            net = design.canonical(bit)
            if port == args.scan_out:
                output_ports.setdefault(net, []).append(bit)
            else:
                input_ports[net] = bit

    first_stage = first_stage_pattern(args.rtl, args.synchronizers.split(','), args.first_stage)
    problems = []
    chains = []
    chained = set()
    report = []
    for index in range(args.chains):
        members, inverted, problem = trace_chain(graph, index, args.scan_in, args.scan_out, output_ports)
        if problem:
            problems.append(f'chain {index} {problem}')
            continue
        if not members:
            problems.append(f'chain {index} is empty')
            continue
        roots = sorted({clock_root(graph, instance, input_ports) for instance, _ in members})
        if len(roots) > 1:
            problems.append(f'chain {index} mixes clocks {" ".join(roots)}')
        last = members[-1][0].name
        if first_stage.search(last):
            problems.append(f'chain {index} ends on synchronizer first stage {last}')
        chains.append((len(members), int(inverted)))
        chained.update(instance.name for instance, _ in members)
        report.append(f'chain {index} length {len(members)} clock {",".join(roots)} inverted {int(inverted)}')
        report += [f'  {instance.name}' for instance, _ in members]

    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, 'chains.txt'), 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    # A flop whose clock a tie cell holds is a spare, off every chain
    flops = [name for name, instance in design.instances.items()
             if instance.cell in cells and cells[instance.cell].is_flop]
    spares = [name for name in flops if name not in chained and tied_clock(graph, design.instances[name])]
    unchained = len(flops) - len(spares) - len(chained)
    if unchained:
        problems.append(f'{unchained} flops on no chain')
    if graph.unknown_cells:
        print(f'note: cells without Liberty, left out of the trace: {" ".join(sorted(graph.unknown_cells))}')
    if problems:
        fail('; '.join(problems))

    # Shift simulation
    lengths = [length for length, _ in chains]
    cycles = max(lengths) + EXTRA_BITS
    models = os.path.join(args.folder, 'cells_delayed.v')
    delayed_cell_models(args.cell_models, models, cells)
    write_vectors(args.folder, chains, cycles, args.seed)
    bench = os.path.join(args.folder, 'scan_shift_tb.v')
    write_bench(bench, design, args, cycles)
    compile_command = ['iverilog', '-g2012', '-DFUNCTIONAL', '-o', 'scan_shift.vvp', '-s', 'scan_shift_tb',
                       os.path.abspath(bench), os.path.abspath(args.primitives), os.path.abspath(models)]
    compile_command += [os.path.abspath(path) for path in args.macro_models]
    compile_command.append(os.path.abspath(args.netlist))
    try:
        subprocess.run(compile_command, cwd=args.folder, check=True, timeout=args.timeout,
                       stdout=open(os.path.join(args.folder, 'compile.log'), 'w'), stderr=subprocess.STDOUT)
        run = subprocess.run(['vvp', '-n', 'scan_shift.vvp'], cwd=args.folder, timeout=args.timeout,
                             capture_output=True, text=True)
    except subprocess.CalledProcessError:
        fail(f'the netlist did not compile, see {args.folder}/compile.log')
    except subprocess.TimeoutExpired:
        fail(f'the simulation ran past {args.timeout} s')
    with open(os.path.join(args.folder, 'simulation.log'), 'w') as handle:
        handle.write(run.stdout + run.stderr)
    results = {int(match[0]): (int(match[1]), int(match[2]))
               for match in re.findall(r'^CHAIN (\d+) checked (\d+) errors (\d+)$', run.stdout, flags=re.M)}
    if run.returncode != 0 or sorted(results) != list(range(args.chains)):
        fail(f'the simulation ended early, see {args.folder}/simulation.log')
    wrong = [f'chain {index} {errors} of {checked} bits wrong'
             for index, (checked, errors) in sorted(results.items()) if errors or not checked]
    if wrong:
        fail('; '.join(wrong))
    checked = [checked for checked, _ in results.values()]
    print(f'PASS  scan_shift  {args.chains} chains, {sum(lengths)} flops, lengths {min(lengths)} to '
          f'{max(lengths)}, {min(checked)} to {max(checked)} bits out of each chain as shifted in'
          + (f', {len(spares)} tied spare flops off the chains' if spares else ''))


if __name__ == '__main__':
    try:
        main()
    except Exception as error:
        fail(f'crashed: {error!r}')
