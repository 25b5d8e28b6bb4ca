#!/usr/bin/env python3
"""Standard-cell area of a layout by unit and by kind, against its synthesized netlist."""

import argparse
import collections
import re
import sys

MACRO_SIZE = re.compile(r'^MACRO\s+(\S+)(?:(?!^END\s).)*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', re.M | re.S)
INSTANCE = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)', re.M)
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK'}

# layout additions by the prefix of their names, first match wins
KINDS = [
    ('spare cells', r'spare_'),
    ('clock tree', r'clkbuf|clkload|cts_|.*_clock_buffer|.*_twin$'),
    ('scan enable tree', r'scan_en_buffer'),
    ('reset trees', r'(core|ring)_reset_buffer'),
    ('hold buffers', r'hold'),
    ('port buffers', r'input\d|output\d'),
    ('antenna diodes', r'ANTENNA'),
]


def read_areas(path):
    with open(path) as handle:
        return {name: float(width) * float(height) for name, width, height in MACRO_SIZE.findall(handle.read())}


def unit_of(name):
    name = name.lstrip('\\')
    head = re.split(r'[.\[]', name)[0]
    if head.startswith('u_') or head.startswith('g_'):
        return head if head != 'g_accum' else 'g_accum (profile accumulators)'
    return None


def is_register(master):
    return 'dfrbp' in master


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells.append((master, name.lstrip('\\'), pins))
    return cells


def logic_units(cells):
    """Each logic cell goes to the units of the registers that its output reaches through logic."""
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(index)
    memo = {}

    def reach(index, trail):
        if index in memo:
            return memo[index]
        if index in trail:
            return frozenset()
        trail.add(index)
        master, name, pins = cells[index]
        found = set()
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load in loads[net]:
                load_master, load_name, _ = cells[load]
                if is_register(load_master) or unit_of(load_name):
                    found.add(unit_of(load_name) or '(top)')
                else:
                    found |= reach(load, trail)
        trail.discard(index)
        memo[index] = frozenset(found)
        return memo[index]

    sys.setrecursionlimit(100000)
    result = {}
    for index, (master, name, pins) in enumerate(cells):
        if is_register(master) or unit_of(name):
            continue
        units = reach(index, set())
        if len(units) == 1:
            result[index] = next(iter(units))
        elif units:
            result[index] = '(shared by units)'
        else:
            result[index] = '(ports)'
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', required=True)
    arguments = parser.parse_args()

    areas = read_areas(arguments.lef)
    cells = read_netlist(arguments.netlist)
    owner = logic_units(cells)

    # synthesized netlist by unit
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    synthesized = {}
    for index, (master, name, pins) in enumerate(cells):
        if master not in areas:
            continue
        synthesized[name] = master
        if is_register(master):
            entry = units[unit_of(name) or '(top)']
            entry[0] += 1
            entry[1] += areas[master]
        else:
            entry = units[unit_of(name) or owner.get(index, '(ports)')]
            entry[2] += 1
            entry[3] += areas[master]

    print('synthesized netlist by unit')
    print(f"{'unit':34s} {'registers':>9s} {'um2':>10s} {'logic':>7s} {'um2':>10s}")
    totals = [0, 0.0, 0, 0.0]
    for unit, entry in sorted(units.items(), key=lambda item: -(item[1][1] + item[1][3])):
        print(f'{unit:34s} {entry[0]:9d} {entry[1]:10.0f} {entry[2]:7d} {entry[3]:10.0f}')
        totals = [total + value for total, value in zip(totals, entry)]
    print(f"{'total':34s} {totals[0]:9d} {totals[1]:10.0f} {totals[2]:7d} {totals[3]:10.0f}")
    print(f'synthesized standard-cell area {totals[1] + totals[3]:.0f} um2')
    print()

    # layout by kind
    with open(arguments.def_file) as handle:
        text = handle.read()
    start = text.index('\nCOMPONENTS')
    components = COMPONENT.findall(text[start:text.index('END COMPONENTS', start)])
    kinds = collections.OrderedDict()
    for label in ['synthesized registers', 'scan replacement of registers', 'synthesized logic',
                  'resizing of synthesized logic', 'synthesized cells removed'] + [label for label, pattern in KINDS] + ['ties', 'repair buffers and inverters',
                                                                                           'other added cells']:
        kinds[label] = [0, 0.0]
    total = 0.0
    for name, master in components:
        name = name.replace('\\', '')
        if master not in areas or areas[master] == 0.0 or re.match(r'sg13g2_(fill|decap)', master):
            continue
        area = areas[master]
        total += area
        if name in synthesized:
            original = synthesized[name]
            if is_register(original):
                kinds['synthesized registers'][0] += 1
                kinds['synthesized registers'][1] += areas[original]
                kinds['scan replacement of registers'][1] += area - areas[original]
            else:
                kinds['synthesized logic'][0] += 1
                kinds['synthesized logic'][1] += areas[original]
                kinds['resizing of synthesized logic'][1] += area - areas[original]
            continue
        for label, pattern in KINDS:
            if re.match(pattern, name):
                break
        else:
            label = None
        if label is None and master.startswith('sg13g2_tie'):
            label = 'ties'
        elif label is None:
            label = 'repair buffers and inverters' if re.match(r'sg13g2_(buf|inv)_', master) else 'other added cells'
        kinds[label][0] += 1
        kinds[label][1] += area

    placed = {name.replace('\\', '') for name, master in components}
    for name, master in synthesized.items():
        if name not in placed:
            kinds['synthesized cells removed'][0] -= 1
            kinds['synthesized cells removed'][1] -= areas[master]
            kinds['synthesized logic'][0] += 1
            kinds['synthesized logic'][1] += areas[master]

    print('final layout by kind (fill and decap excepted)')
    print(f"{'kind':34s} {'cells':>7s} {'um2':>10s} {'share':>6s}")
    for label, (count, area) in kinds.items():
        print(f'{label:34s} {count:7d} {area:10.0f} {100.0 * area / total:5.1f}%')
    print(f"{'total':34s} {'':7s} {total:10.0f}")
    print(f'cell_area_um2 {total:.0f}')


if __name__ == '__main__':
    main()
