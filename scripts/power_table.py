import argparse
import csv
import json
import os
import sys

# Each level's power per activity and corner, split by kind. The SRAMs'
# access energy that the power run misses (the sram_CORNER.json of
# sram_power.py) is added to the SRAMs and to the total.
GROUPS = ('Clock', 'Sequential', 'Combinational', 'Macro', 'Pad', 'Total')
COLUMNS = ('activity', 'corner', 'total_mw', 'clock_mw', 'sequential_mw', 'combinational_mw',
           'srams_mw', 'sram_access_added_mw', 'blocks_mw', 'leakage_mw')
MACRO_TOLERANCE_W = 1e-6


def report_groups(path):
    report = json.load(open(path))
    groups = {}
    for group in GROUPS:
        if group not in report or 'total' not in report[group]:
            raise ValueError(f'{path}: no {group} total')
        groups[group] = report[group]
    return groups


def macro_power(path, srams, blocks):
    totals = {'srams': 0.0, 'blocks': 0.0}
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter='\t'))
    if not rows and (srams or blocks):
        raise ValueError(f'{path} lists no macro')
    for row in rows:
        if row['cell'] in srams:
            totals['srams'] += float(row['total_w'])
        elif row['cell'] in blocks:
            totals['blocks'] += float(row['total_w'])
        else:
            raise ValueError(f'{path}: {row["instance"]} is a {row["cell"]}, neither an SRAM nor a block')
    return totals


def level_row(folder, level, kind, corner, srams, blocks):
    base = os.path.join(folder, kind, f'{level}_{corner}')
    groups = report_groups(base + '.json')
    macros = macro_power(base + '_macros.tsv', srams, blocks)
    if abs(macros['srams'] + macros['blocks'] - groups['Macro']['total']) > MACRO_TOLERANCE_W:
        raise ValueError(f'{base}: the macro instances add up to {macros["srams"] + macros["blocks"]:.6e} W, '
                         f'the report gives {groups["Macro"]["total"]:.6e} W')
    added = 0.0
    if srams:
        sram = json.load(open(os.path.join(folder, kind, f'sram_{corner}.json')))
        if sram['corner'] != corner:
            raise ValueError(f'sram_{corner}.json is of the corner {sram["corner"]}')
        added = float(sram['added_w'])
    leakage = sum(groups[group]['leakage'] for group in GROUPS if group != 'Total')
    milli = lambda watts: f'{watts * 1e3:.3f}'
    return [kind, corner, milli(groups['Total']['total'] + added), milli(groups['Clock']['total']),
            milli(groups['Sequential']['total']), milli(groups['Combinational']['total']),
            milli(macros['srams'] + added), milli(added), milli(macros['blocks']), milli(leakage)]


def main():
    parser = argparse.ArgumentParser(description='power per activity and corner, split by kind')
    parser.add_argument('--level', required=True)
    parser.add_argument('--folder', required=True, help='the level\'s power folder')
    parser.add_argument('--kinds', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--blocks', default='', help='cells of the hardened blocks inside')
    parser.add_argument('--srams', default='', help='cells of the SRAMs')
    arguments = parser.parse_args()
    srams = arguments.srams.split()
    blocks = arguments.blocks.split()
    lines = ['\t'.join(COLUMNS)]
    try:
        for kind in arguments.kinds:
            for corner in arguments.corners:
                lines.append('\t'.join(level_row(arguments.folder, arguments.level, kind, corner, srams, blocks)))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f'power_table: {error}')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
