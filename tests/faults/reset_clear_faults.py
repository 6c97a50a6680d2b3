#!/usr/bin/env python3
# ===========================================================================
# reset_clear_faults.py  Netlists with a flop on the wrong reset
# ===========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_faults import set_pin  # noqa: E402


def pin_value(text, instance, pin):
    start = re.search(r'\s' + re.escape('\\' + instance) + r'\s*\(', text)
    if not start:
        sys.exit(f'instance {instance} not found')
    found = re.compile(r'\.' + re.escape(pin) + r'\(([^()]*)\)').search(text, start.end())
    if not found or text.find(';', start.end()) < found.start():
        sys.exit(f'pin {instance}/{pin} not found')
    return found.group(1)


def instance_like(text, pattern):
    found = re.search(r'\s\\(' + pattern + r')\s*\(', text)
    if not found:
        sys.exit(f'no instance matches {pattern}')
    return found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--folder', required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    os.makedirs(args.folder, exist_ok=True)

    core_reset = pin_value(text, 'u_core_reset.u_bypass', 'X')
    port_reset = pin_value(text, 'u_core_reset.u_port_bypass', 'X')

    # A request flop cleared by the core reset drives VA's pins
    request = instance_like(text, r'u_verifier\.u_request\.q\[3\]\S*')
    with open(os.path.join(args.folder, 'request_cleared.v'), 'w') as handle:
        handle.write(set_pin(text, request, 'RESET_B', core_reset))

    # The message receiver's internal ready takes the port reset
    ready = instance_like(text, r'u_msg_rx\.ready\$\S*')
    with open(os.path.join(args.folder, 'ready_on_port_reset.v'), 'w') as handle:
        handle.write(set_pin(text, ready, 'RESET_B', port_reset))


if __name__ == '__main__':
    main()
