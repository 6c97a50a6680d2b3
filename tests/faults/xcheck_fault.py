#!/usr/bin/env python3
# ===========================================================================
# xcheck_fault.py  RTL or netlist copy whose irq no reset clears
# ===========================================================================

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'signoff', 'checks'))
import netlist as reader  # noqa: E402
from scan_faults import reference, set_pin  # noqa: E402

HELD_IRQ = '''  // irq from a register that no reset clears
  logic irq_registers;
  logic irq_held;

  always_ff @(posedge clk) begin
    irq_held <= irq_held | irq_registers;
  end

  assign irq = irq_held;

'''


def rtl_fault(sources, folder):
    os.makedirs(folder, exist_ok=True)
    for path in sources:
        shutil.copy(path, folder)
    top = os.path.join(folder, 'kirkwall_auth.sv')
    with open(top) as handle:
        text = handle.read()
    text, connections = re.subn(r'(\.irq\s*\()\s*irq\s*\)', r'\1irq_registers)', text)
    text, registers = re.subn(r'^(\s*kw_regs\b)', HELD_IRQ + r'\1', text, flags=re.M)
    if connections != 1 or registers != 1:
        sys.exit('kirkwall_auth.sv no longer has one irq connection on one kw_regs')
    with open(top, 'w') as handle:
        handle.write(text)


def netlist_fault(source, target, liberty):
    """The flop behind irq loses its reset and holds its own value."""
    cells = reader.read_cells(liberty)
    design = reader.read_netlist(source)
    graph = reader.Graph(design, cells)
    net = design.canonical('irq')
    while True:
        instance, pin = graph.driver[net]
        cell = cells[instance.cell]
        through = cell.pass_through()
        if not through:
            break
        net = graph.net_of(instance, through[0])
    if not cell.is_flop or 'RESET_B' not in cell.direction:
        sys.exit(f'irq comes from {instance.name}/{pin}, not from a flop with RESET_B')
    with open(source) as handle:
        text = handle.read()
    text = set_pin(text, instance.name, 'RESET_B', "1'b1")
    text = set_pin(text, instance.name, 'D', reference(design, net))
    with open(target, 'w') as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('kind', choices=['rtl', 'netlist'])
    parser.add_argument('--rtl', nargs='+')
    parser.add_argument('--netlist')
    parser.add_argument('--liberty', nargs='+')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    if args.kind == 'rtl':
        rtl_fault(args.rtl, args.output)
    else:
        netlist_fault(args.netlist, args.output, args.liberty)


if __name__ == '__main__':
    main()
