"""Abstract of a block's LEF as a table, for comparison across releases.

Each row is a fact of the macro: its class, origin, foreign, size, each
pin's direction, use and port shapes, and the obstructions. Antenna figures
are left out, since they follow the wiring behind each pin. compare reads
a committed table and a LEF and lists every row that differs.
"""
import argparse
import sys


def table(path):
    rows = []
    macro = None
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.replace(';', ' ').split()
        if not words or words[0].startswith('#') or words[0].startswith('ANTENNA'):
            continue
        key = words[0]
        if key == 'MACRO':
            macro = words[1]
            continue
        if macro is None:
            continue
        if key == 'PIN':
            pin, section = words[1], 'pin'
        elif key == 'OBS':
            section, layer = 'obs', None
        elif key == 'PORT':
            layer = None
        elif key == 'LAYER':
            layer = words[1]
        elif key == 'RECT':
            owner = f'pin {pin}' if section == 'pin' else 'obs'
            rows.append(f'{owner}\trect\t{layer}\t' + ' '.join(words[1:]))
        elif key in ('DIRECTION', 'USE', 'SHAPE') and section == 'pin':
            rows.append(f'pin {pin}\t{key.lower()}\t' + ' '.join(words[1:]))
        elif key in ('CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE') and section is None:
            rows.append(f'macro {macro}\t{key.lower()}\t' + ' '.join(words[1:]))
        elif key == 'END' and len(words) > 1 and words[1] == pin:
            pin, section = None, None
        elif key == 'END' and len(words) == 1 and section == 'pin':
            layer = None
        elif key == 'END' and len(words) == 1 and section == 'obs':
            section = None
    if not rows:
        sys.exit(f'{path}: no macro found')
    return rows


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    write = commands.add_parser('write')
    write.add_argument('lef')
    write.add_argument('--source', required=True, help='where the LEF came from, for the header')
    write.add_argument('--out', required=True)
    compare = commands.add_parser('compare')
    compare.add_argument('table')
    compare.add_argument('lef')
    compare.add_argument('--report', required=True)
    arguments = parser.parse_args()

    if arguments.command == 'write':
        with open(arguments.out, 'w') as stream:
            stream.write(f'# Written by scripts/lef_table.py from {arguments.source}\n')
            stream.write('\n'.join(table(arguments.lef)) + '\n')
        return

    before = [line.rstrip('\n') for line in open(arguments.table) if not line.startswith('#')]
    after = table(arguments.lef)
    lost = sorted(set(before) - set(after))
    gained = sorted(set(after) - set(before))
    lines = [f'table\t{arguments.table}\t{len(before)} rows', f'lef\t{arguments.lef}\t{len(after)} rows']
    lines += [f'miss\tlost\t{row}' for row in lost[:200]]
    lines += [f'miss\tgained\t{row}' for row in gained[:200]]
    lines.append(f'figure\trows differing\t{len(lost) + len(gained)}')
    lines.append('verdict\t' + ('pass' if not lost and not gained and len(before) == len(after) else 'miss'))
    with open(arguments.report, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[-2:]))
    if lost or gained or len(before) != len(after):
        sys.exit(1)


if __name__ == '__main__':
    main()
