#!/usr/bin/env python3
"""Power of a signed-off layout on the workload, by kind, by unit, by register group and by clock gate.

Reads what the sign-off run's power check leaves in its build folder: report.json (the figures by kind),
power/instances.tsv (each instance's internal, switching and leakage power), activity/activity.tcl (each pin's
toggle density on the workload) and layout/final.v (the routed netlist, to find the clock gate above each register).
A missing or unread input stops the report with an error; nothing is estimated.
"""

import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK'}
ROOTS = ('clk', 'ring_clk')


def fail(message):
    print(f'power_report: {message}', file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    if '.' not in name:
        return '(top level)'
    head = re.split(r'[.\[]', name)[0]
    if head.startswith('u_') or head.startswith('g_'):
        return head
    return '(top level)'


def group_of(name):
    """A register's group: its name without bit indices and without the synthesis suffix."""
    name = name.split('$')[0]
    name = re.sub(r'\[\d+\]', '[]', name)
    name = re.sub(r'(\[\])+$', '', name)
    return name


def is_register(master):
    return 'dfrbp' in master


def is_gate(master):
    return 'lgcp' in master


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path}: unexpected header {header}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path}:{number}: unparsed line')
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(x) for x in fields[2:])
            except ValueError:
                fail(f'{path}:{number}: unparsed figures')
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f'{path}: no instances')
    return rows


def read_activity(path):
    density = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line.startswith('set "::so::activity('):
                continue  # the code that applies the table
            match = ACTIVITY.match(line)
            if not match:
                fail(f'{path}:{number}: unparsed line')
            density[match.group(1).replace('\\', '')] = float(match.group(2))
    for root in ROOTS:
        if root not in density:
            fail(f'{path}: no activity for the clock {root}')
    return density


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        name = name.strip().lstrip('\\').replace('\\', '')
        pins = {pin: net.strip().lstrip('\\') for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    if not cells:
        fail(f'{path}: no instances')
    return cells, driver


def clock_source(cells, driver, net, limit=64):
    """Walk up a clock net through buffers and inverters: (root clock, innermost clock gate or None, buffers)."""
    gate = None
    buffers = []
    for _ in range(limit):
        if net in ROOTS:
            return net, gate, buffers
        if net not in driver:
            return None, gate, buffers
        name, _pin = driver[net]
        master, pins = cells[name]
        if is_gate(master):
            if gate is None:
                gate = name
            net = pins.get('CLK')
        elif 'buf' in master or 'inv' in master:
            buffers.append(name)
            net = pins.get('A')
        else:
            return None, gate, buffers
    return None, gate, buffers


def mw(watts):
    return f'{watts * 1e3:.3f}'


def table(header, rows):
    out = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        out.append(f'   * - {row[0]}')
        out.extend(f'     - {cell}' for cell in row[1:])
    out.append('')
    return '\n'.join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--signoff', required=True, help="the sign-off run's build folder (build/signoff/NAME)")
    parser.add_argument('--run', required=True, help='the name of the run, printed with every figure')
    parser.add_argument('--groups', type=int, default=40, help='register groups to list')
    parser.add_argument('--gates', type=int, default=40, help='clock gates to list, those with most registers first')
    args = parser.parse_args()

    report = json.load(open(f'{args.signoff}/report.json'))
    figures = report.get('figures', {})
    kinds = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
             'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw', 'workload_ns']
    for kind in kinds:
        if kind not in figures:
            fail(f'report.json has no figure {kind}')
    rows = read_instances(f'{args.signoff}/power/instances.tsv')
    density = read_activity(f'{args.signoff}/activity/activity.tcl')
    cells, driver = read_netlist(f'{args.signoff}/layout/final.v')

    # each register's clock: root, gate, and its open rate from the activity of its clock pin
    register_info = {}
    gate_registers = collections.defaultdict(list)
    tree_under_gate = collections.defaultdict(set)
    root_tree = set()
    for name, (master, pins) in cells.items():
        if not is_register(master) or name.startswith('spare_'):
            continue
        root, gate, buffers = clock_source(cells, driver, pins.get('CLK'))
        if root is None:
            fail(f'register {name}: clock not traced to a port')
        clock_pin = f'{name}.CLK'
        if clock_pin not in density:
            fail(f'register {name}: no activity on its clock pin')
        register_info[name] = (root, gate, density[clock_pin] / density[root])
        if gate:
            gate_registers[gate].append(name)
            # buffers between the gate and the register stop with the gate
            for buffer in buffers:
                tree_under_gate[gate].add(buffer)
        else:
            root_tree.update(buffers)
    for gate in list(gate_registers):
        master, pins = cells[gate]
        root, _outer, buffers = clock_source(cells, driver, pins.get('CLK'))
        root_tree.update(buffers)
    for gate in gate_registers:
        tree_under_gate[gate] -= root_tree

    # classes of power
    classes = collections.Counter()
    counts = collections.Counter()
    gated_buffers = set().union(*tree_under_gate.values()) if tree_under_gate else set()
    for name, (cell, _i, _s, _l, total) in rows.items():
        if name.startswith('spare_'):
            kind = 'spare cells'
        elif name in register_info:
            kind = 'registers behind a clock gate' if register_info[name][1] else 'registers on the free tree'
        elif is_gate(cell):
            kind = 'clock gates'
        elif name in gated_buffers:
            kind = 'clock buffers below a gate'
        elif name in root_tree:
            kind = 'clock buffers of the free tree'
        elif cell.startswith('RM_IHPSG13'):
            kind = 'memories'
        elif cell.startswith('sg13g2_fill') or cell.startswith('sg13g2_antenna'):
            kind = 'fill and antenna diodes'
        else:
            kind = 'logic and other buffers'
        classes[kind] += total
        counts[kind] += 1
    total_w = sum(classes.values())

    # units
    unit_power = collections.Counter()
    unit_registers = collections.Counter()
    unit_gated = collections.Counter()
    unit_register_power = collections.Counter()
    for name, (cell, _i, _s, _l, total) in rows.items():
        unit_power[unit_of(name)] += total
        if name in register_info:
            unit = unit_of(name)
            unit_registers[unit] += 1
            unit_register_power[unit] += total
            if register_info[name][1]:
                unit_gated[unit] += 1

    # register groups
    group_power = collections.Counter()
    group_count = collections.Counter()
    group_gated = collections.Counter()
    group_rate = collections.Counter()
    for name, (root, gate, rate) in register_info.items():
        group = group_of(name)
        group_power[group] += rows[name][4]
        group_count[group] += 1
        group_rate[group] += rate
        if gate:
            group_gated[group] += 1

    out = []
    out.append(f'Power of run {args.run} on the workload ({figures["workload_ns"]:.0f} ns), typical corner')
    out.append('')
    out.append(table(['Kind (the sign-off figures)', 'mW'],
                     [[kind, f'{figures[kind]:.3f}'] for kind in kinds[:-1]]))
    out.append(table(['Class (instances.tsv, clock gates traced in the netlist)', 'Instances', 'mW', 'Share'],
                     [[kind, str(counts[kind]), mw(value), f'{100 * value / total_w:.1f}%']
                      for kind, value in classes.most_common()] +
                     [['total of instances.tsv', str(sum(counts.values())), mw(total_w), '100%']]))
    unit_rows = []
    for unit, value in unit_power.most_common():
        registers = unit_registers[unit]
        share = f'{100 * unit_gated[unit] / registers:.0f}%' if registers else '-'
        unit_rows.append([unit, mw(value), str(registers), mw(unit_register_power[unit]), share])
    out.append(table(['Unit', 'mW', 'Registers', 'Registers mW', 'Registers behind a gate'], unit_rows))
    group_rows = []
    for group, value in group_power.most_common(args.groups):
        count = group_count[group]
        group_rows.append([f'``{group}``', str(count), mw(value), f'{1e6 * value / count:.2f}',
                           f'{group_gated[group]}', f'{100 * group_rate[group] / count:.1f}%'])
    out.append(table(['Register group', 'Registers', 'mW', 'uW each', 'Behind a gate', 'Clock pin active'],
                     group_rows))
    gate_rows = []
    for gate, registers in sorted(gate_registers.items(), key=lambda item: (-len(item[1]), item[0]))[:args.gates]:
        master, pins = cells[gate]
        root = register_info[registers[0]][0]
        rate = density.get(f'{gate}.GCLK', 0.0) / density[root]
        below = sum(rows[b][4] for b in tree_under_gate[gate] if b in rows)
        gate_rows.append([f'``{gate.removesuffix(".u_cell")}``', str(len(registers)), f'{100 * rate:.2f}%',
                          mw(rows[gate][4]), mw(below)])
    out.append(f'Clock gates: {len(gate_registers)}, with {sum(len(r) for r in gate_registers.values())} registers; '
               f'the {min(args.gates, len(gate_registers))} with most registers:')
    out.append('')
    out.append(table(['Gate', 'Registers', 'Open', 'Gate mW', 'Tree below mW'], gate_rows))
    print('\n'.join(out))


if __name__ == '__main__':
    main()
