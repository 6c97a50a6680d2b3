#!/usr/bin/env python3
# ===========================================================================
# clock_report.py  Insertion, skew, SRAM lead and clock-path slew
# ===========================================================================

import argparse
import sys

# A clock gate's own clock pin is a node of the tree, not a sink
SINKS = ('sink_register', 'sink_macro')


def read_view(path):
    """Rows and header facts of one mode and corner written by clock_tree.tcl."""
    facts = {'limits': {}, 'lead_srams': [], 'reads': {}}
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != '# end':
        raise ValueError(f'{path} is incomplete')
    for line in lines:
        if line.startswith('# mode '):
            words = line.split()
            facts['view'] = f'{words[2]} {words[4]}'
        elif line.startswith('# limit '):
            _, _, clock, value = line.split()
            facts['limits'][clock] = min(float(value), facts['limits'].get(clock, float('inf')))
        elif line.startswith('# unannotated_clock_nets '):
            facts['unannotated'] = int(line.split()[-1])
        elif line.startswith('# lead_master '):
            facts['lead_master'] = line.split()[-1]
        elif line.startswith('# lead_sram '):
            facts['lead_srams'].append(line.split()[-1])
        elif line.startswith('# read '):
            _, _, sram, _, early = line.split()
            facts['reads'].setdefault(sram, []).append(float(early))
        elif line.startswith('#') or line.startswith('clock\t'):
            continue
        else:
            clock, pin, kind, arrival, slew = line.split('\t')
            rows.append((clock, pin, kind, float(arrival), float(slew)))
    if 'view' not in facts or 'unannotated' not in facts:
        raise ValueError(f'{path} lacks its header')
    return facts, rows


def insertion(views, clock, limits):
    problems = []
    worst = {'insertion': (0.0, ''), 'skew': (0.0, ''), 'lead': (float('-inf'), '')}
    print(f'{"view":<16}{"sinks":>7}{"insertion":>11}{"skew":>8}{"lead":>8}{"flop skew":>11}  ns, late arrivals')
    for facts, rows in views:
        view = facts['view']
        source = [arrival for name, _, kind, arrival, _ in rows if name == clock and kind == 'source']
        sinks = [(pin, kind, arrival) for name, pin, kind, arrival, _ in rows if name == clock and kind in SINKS]
        registers = [arrival for _, kind, arrival in sinks if kind == 'sink_register']
        macros = [arrival for _, kind, arrival in sinks if kind == 'sink_macro']
        if len(source) != 1 or not registers:
            problems.append(f'{view} has no tree of {clock}')
            continue
        arrivals = [arrival - source[0] for _, _, arrival in sinks]
        latest = max(arrivals)
        skew = latest - min(arrivals)
        mean = sum(registers) / len(registers)
        lead = max((mean - arrival for arrival in macros), default=float('-inf'))
        lead_text = f'{lead:.3f}' if macros else '--'
        print(f'{view:<16}{len(sinks):>7}{latest:>11.3f}{skew:>8.3f}{lead_text:>8}{max(registers) - min(registers):>11.3f}')
        for name, value in (('insertion', latest), ('skew', skew), ('lead', lead)):
            if value > worst[name][0]:
                worst[name] = (value, view)
            if value > limits[name]:
                problems.append(f'{name} {value:.3f} ns over {limits[name]} at {view}')
        if facts['unannotated']:
            problems.append(f'{facts["unannotated"]} clock nets without parasitics at {view}')
    lead = f'{worst["lead"][0]:.3f} ns' if worst['lead'][1] else 'no SRAM'
    figures = (f'insertion {worst["insertion"][0]:.3f} ns ({worst["insertion"][1]}), '
               f'skew {worst["skew"][0]:.3f} ns ({worst["skew"][1]}), SRAM lead {lead}')
    return problems, figures


def sram_name(pin):
    return pin.rsplit('/', 1)[0]


def insertion_with_window(views, clock, limits, window):
    """Register insertion and skew, the window at the slow corner, the max lead elsewhere."""
    least, most = window
    problems = []
    worst = {'insertion': (0.0, ''), 'skew': (0.0, ''), 'lead': (float('-inf'), '')}
    leads = {}
    misses = []
    print(f'{"view":<16}{"registers":>10}{"insertion":>11}{"skew":>8}{"lead":>8}  ns, late arrivals over register sinks')
    for facts, rows in views:
        view = facts['view']
        source = [arrival for name, _, kind, arrival, _ in rows if name == clock and kind == 'source']
        registers = [arrival for name, _, kind, arrival, _ in rows if name == clock and kind == 'sink_register']
        macros = {pin: arrival for name, pin, kind, arrival, _ in rows if name == clock and kind == 'sink_macro'}
        if len(source) != 1 or not registers:
            problems.append(f'{view} has no tree of {clock}')
            continue
        if 'lead_master' not in facts or not facts['lead_srams']:
            problems.append(f'{view} was measured without the reads of a lead master')
            continue
        latest = max(registers) - source[0]
        skew = max(registers) - min(registers)
        mean = sum(registers) / len(registers)

        # Lead over the registers' mean
        view_lead = float('-inf')
        for pin, arrival in macros.items():
            if pin in facts['lead_srams']:
                continue
            lead = mean - arrival
            leads.setdefault(sram_name(pin), {'rule': 'most'})[view] = lead
            view_lead = max(view_lead, lead)
            if lead > limits['lead']:
                problems.append(f'{sram_name(pin)} lead {lead:.3f} ns over {limits["lead"]} at {view}')
        if view_lead > worst['lead'][0]:
            worst['lead'] = (view_lead, view)

        # Lead over the SRAM's own arrival registers, with the setup derates
        for pin in facts['lead_srams']:
            entry = leads.setdefault(sram_name(pin), {'rule': 'window'})
            if pin not in macros or not facts['reads'].get(pin):
                problems.append(f'{sram_name(pin)} has no clock arrival or no arrival register at {view}')
            elif view.endswith(' slow'):
                lead = min(facts['reads'][pin]) - macros[pin]
                entry[view] = lead
                if not least <= lead <= most:
                    misses.append((max(least - lead, lead - most), lead, sram_name(pin), view))

        lead_text = f'{view_lead:.3f}' if view_lead > float('-inf') else '--'
        print(f'{view:<16}{len(registers):>10}{latest:>11.3f}{skew:>8.3f}{lead_text:>8}')
        for name, value in (('insertion', latest), ('skew', skew)):
            if value > worst[name][0]:
                worst[name] = (value, view)
            if value > limits[name]:
                problems.append(f'{name} {value:.3f} ns over {limits[name]} at {view}')
        if facts['unannotated']:
            problems.append(f'{facts["unannotated"]} clock nets without parasitics at {view}')

    # One line per SRAM
    names = [facts['view'] for facts, _ in views]
    print()
    print(f'{"SRAM":<34}{"lead rule":<14}' + ''.join(f'{name:>15}' for name in names) + '  ns')
    windowed = []
    for sram in sorted(leads):
        entry = leads[sram]
        judged = [entry[name] for name in names if name in entry]
        if entry['rule'] == 'window':
            rule = f'{least} to {most}'
            passed = bool(judged) and all(least <= lead <= most for lead in judged)
            windowed.extend(judged)
        else:
            rule = f'at most {limits["lead"]}'
            passed = all(lead <= limits['lead'] for lead in judged)
        cells = ''.join(f'{entry[name]:>15.3f}' if name in entry else f'{"--":>15}' for name in names)
        print(f'{sram:<34}{rule:<14}{cells}  {"PASS" if passed else "FAIL"}')
    print()

    if misses:
        _, lead, sram, view = max(misses)
        count = len({miss[2] for miss in misses})
        problems.append(f'lead of {count} SRAM{"s" if count > 1 else ""} outside {least} to {most} ns, '
                        f'worst {sram} {lead:.3f} ns at {view}')
    if not windowed:
        problems.append('no SRAM lead judged against the window at the slow corner')
    lead = f'{worst["lead"][0]:.3f} ns' if worst['lead'][1] else 'no SRAM'
    window_text = f'{min(windowed):.3f} to {max(windowed):.3f} ns' if windowed else 'none'
    figures = (f'register insertion {worst["insertion"][0]:.3f} ns ({worst["insertion"][1]}), '
               f'register skew {worst["skew"][0]:.3f} ns ({worst["skew"][1]}), other SRAMs lead {lead}, '
               f'window SRAMs lead {window_text} (window {least} to {most} ns)')
    return problems, figures


def slew(views):
    problems = []
    worst = (0.0, '', '')
    judged = 0
    for facts, rows in views:
        for clock, limit in sorted(facts['limits'].items()):
            pins = [(value, pin) for name, pin, kind, _, value in rows if name == clock and kind != 'source']
            if not pins:
                problems.append(f'{facts["view"]} has no tree of {clock}')
                continue
            judged += len(pins)
            value, pin = max(pins)
            over = sum(1 for slew_value, _ in pins if slew_value > limit)
            print(f'{facts["view"]:<16}{clock:<6}{len(pins):>7} pins  worst {value * 1000:.0f} ps at {pin}, '
                  f'limit {limit * 1000:.0f} ps')
            if over:
                problems.append(f'{over} pins of {clock} over {limit * 1000:.0f} ps at {facts["view"]}')
            if value / limit > worst[0]:
                worst = (value / limit, f'{value * 1000:.0f} ps', f'{facts["view"]} {clock}')
        if facts['unannotated']:
            problems.append(f'{facts["unannotated"]} clock nets without parasitics at {facts["view"]}')
    return problems, judged, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('check', choices=['insertion', 'slew'])
    parser.add_argument('views', nargs='+')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--max-insertion', type=float, default=2.7)
    parser.add_argument('--max-skew', type=float, default=0.6)
    parser.add_argument('--max-lead', type=float, default=0.4)
    parser.add_argument('--lead-window', type=float, nargs=2, metavar=('LEAST', 'MOST'))
    args = parser.parse_args()

    name = f'clock_{args.check}'
    try:
        views = [read_view(path) for path in args.views]
    except (OSError, ValueError) as error:
        print(f'FAIL  {name}  cannot read the measurements: {error}')
        sys.exit(1)

    if args.check == 'insertion':
        limits = {'insertion': args.max_insertion, 'skew': args.max_skew, 'lead': args.max_lead}
        if args.lead_window:
            problems, figures = insertion_with_window(views, args.clock, limits, args.lead_window)
        else:
            problems, figures = insertion(views, args.clock, limits)
        if problems:
            print(f'FAIL  {name}  {"; ".join(problems)}')
            sys.exit(1)
        print(f'PASS  {name}  {figures}, {len(views)} views')
        return

    problems, judged, worst = slew(views)
    if problems:
        print(f'FAIL  {name}  {"; ".join(problems)}')
        sys.exit(1)
    if not judged:
        print(f'N/A   {name}  the SDC sets no set_max_transition -clock_path in any of {len(views)} views')
        return
    print(f'PASS  {name}  worst {worst[1]} ({worst[2]}), {worst[0] * 100:.0f}% of its limit, {judged} pins')


if __name__ == '__main__':
    try:
        main()
    except Exception as error:
        print(f'FAIL  clock_report  crashed: {error!r}')
        sys.exit(1)
