#!/usr/bin/env python3
"""Power of two sign-off runs side by side, by kind and by unit, from their power checks."""

import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_report import fail, read_instances, table, unit_of  # noqa: E402

KINDS = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
         'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw']


def load(folder):
    figures = json.load(open(f'{folder}/report.json')).get('figures', {})
    for kind in KINDS:
        if kind not in figures:
            fail(f'{folder}/report.json has no figure {kind}')
    units = collections.Counter()
    for name, (_cell, _i, _s, _l, total) in read_instances(f'{folder}/power/instances.tsv').items():
        units[unit_of(name)] += total
    return figures, units


def change(before, after):
    return f'{100 * (after - before) / before:+.1f}%' if before else '-'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True, help="the earlier sign-off run's build folder")
    parser.add_argument('--after', required=True, help="the later sign-off run's build folder")
    parser.add_argument('--names', nargs=2, required=True, help='the two runs, as printed')
    args = parser.parse_args()

    old_figures, old_units = load(args.before)
    new_figures, new_units = load(args.after)
    first, second = args.names
    rows = [[kind, f'{old_figures[kind]:.3f}', f'{new_figures[kind]:.3f}', change(old_figures[kind], new_figures[kind])]
            for kind in KINDS]
    print(table(['Kind', f'{first} (mW)', f'{second} (mW)', 'Change'], rows))
    rows = []
    for unit in sorted(set(old_units) | set(new_units), key=lambda u: -old_units[u]):
        rows.append([unit, f'{1e3 * old_units[unit]:.3f}', f'{1e3 * new_units[unit]:.3f}',
                     change(old_units[unit], new_units[unit])])
    print(table(['Unit', f'{first} (mW)', f'{second} (mW)', 'Change'], rows))


if __name__ == '__main__':
    main()
