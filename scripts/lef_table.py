"""Abstract of a block's LEF as a table, for comparison across releases.

Each row is a fact of the macro: its class, origin, foreign, size, each
pin's direction, use and port shapes, and the obstructions. Antenna figures
are left out, since they follow the wiring behind each pin. compare reads
a committed table and a LEF and lists every row that differs.

pins compares only where the signal pins stand, for a block laid out again
in another outline: every pin on the same side, on the same layer and in the
same order along that side, with positions free. swap writes a copy of a
LEF with two neighbouring pins of one side exchanged, which pins must catch.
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


# A shape within this distance of an edge (um) stands on it.
EDGE_TOLERANCE = 0.005
SIDES = ('north', 'east', 'south', 'west')
SUPPLY_USES = ('POWER', 'GROUND')


def read_rows(path):
    if path.endswith('.lef'):
        return table(path)
    return [line.rstrip('\n') for line in open(path) if line.strip() and not line.startswith('#')]


def outline(rows):
    for row in rows:
        owner, key, value = row.split('\t', 2)
        if owner.startswith('macro ') and key == 'size':
            width, _, height = value.split()
            return float(width), float(height)
    sys.exit('no macro size')


def rect_side(rect, width, height):
    x0, y0, x1, y1 = rect
    distances = {'west': x0, 'east': width - x1, 'south': y0, 'north': height - y1}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else None


def pin_places(rows):
    """Each pin's use, direction and shapes, and for a signal pin its side,
    layer and centre along that side."""
    width, height = outline(rows)
    pins = {}
    for row in rows:
        owner, key, value = row.split('\t', 2)
        if not owner.startswith('pin '):
            continue
        pin = pins.setdefault(owner[4:], {'use': 'SIGNAL', 'direction': None, 'rects': []})
        if key == 'rect':
            layer, numbers = value.split('\t')
            pin['rects'].append((layer, tuple(float(number) for number in numbers.split())))
        elif key in ('use', 'direction'):
            pin[key] = value
    for pin in pins.values():
        if pin['use'] in SUPPLY_USES:
            pin['side'] = 'supply'
            continue
        sides = {rect_side(rect, width, height) for _, rect in pin['rects']}
        if not sides:
            pin['side'] = 'no shape'
        elif len(sides) > 1:
            pin['side'] = 'several sides'
        else:
            pin['side'] = sides.pop() or 'inside'
        pin['layer'] = ' '.join(sorted({layer for layer, _ in pin['rects']}))
        if pin['side'] in SIDES:
            x0, y0, x1, y1 = pin['rects'][0][1]
            pin['along'] = (x0 + x1) / 2 if pin['side'] in ('north', 'south') else (y0 + y1) / 2
    return (width, height), pins


def side_order(pins, side):
    names = [name for name, pin in pins.items() if pin['side'] == side]
    return sorted(names, key=lambda name: (pins[name]['along'], name))


def compare_pins(reference_path, lef_path, report):
    (width, height), before = pin_places(read_rows(reference_path))
    (new_width, new_height), after = pin_places(table(lef_path))
    misses = []
    for name in sorted(set(before) - set(after)):
        misses.append(f'lost\tpin {name}')
    for name in sorted(set(after) - set(before)):
        misses.append(f'gained\tpin {name}')
    common = sorted(set(before) & set(after))
    for name in common:
        old, new = before[name], after[name]
        for key in ('use', 'direction', 'side', 'layer'):
            if old.get(key) != new.get(key):
                misses.append(f'{key}\tpin {name}: {old.get(key)} in the table, {new.get(key)} in the LEF')
        if new['side'] not in SIDES + ('supply',) and old['side'] == new['side']:
            misses.append(f'side\tpin {name}: {new["side"]} in the LEF')
    counts = []
    for side in SIDES:
        old_order = [name for name in side_order(before, side) if after.get(name, {}).get('side') == side]
        new_order = [name for name in side_order(after, side) if before.get(name, {}).get('side') == side]
        counts.append(f'figure\tpins on the {side} side\t{len(side_order(before, side))} in the table, '
                      f'{len(side_order(after, side))} in the LEF')
        for place, (old, new) in enumerate(zip(old_order, new_order), 1):
            if old != new:
                end = 'west' if side in ('north', 'south') else 'south'
                misses.append(f'order\t{side} side, place {place} from the {end} end: {old} in the table, {new} in the LEF')
    lines = [f'table\t{reference_path}\t{len(before)} pins, outline {width:g} by {height:g}',
             f'lef\t{lef_path}\t{len(after)} pins, outline {new_width:g} by {new_height:g}']
    lines += [f'miss\t{miss}' for miss in misses[:200]]
    lines += counts
    lines.append(f'figure\tpin differences\t{len(misses)}')
    lines.append('verdict\t' + ('miss' if misses else 'pass'))
    with open(report, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[-2:]))
    return 1 if misses else 0


def swap_pins(lef_path, side, out, names_path):
    """Exchange the shapes of the first two neighbouring pins on one side
    that stand on the same layer with shapes of the same size."""
    _, pins = pin_places(table(lef_path))
    order = side_order(pins, side)
    pair = None
    for first, second in zip(order, order[1:]):
        shapes = [pins[name]['rects'] for name in (first, second)]
        if len(shapes[0]) == len(shapes[1]) == 1 and pins[first]['layer'] == pins[second]['layer']:
            x0, y0, x1, y1 = shapes[0][0][1]
            u0, v0, u1, v1 = shapes[1][0][1]
            if abs((x1 - x0) - (u1 - u0)) < 1e-6 and abs((y1 - y0) - (v1 - v0)) < 1e-6:
                pair = (first, second)
                break
    if pair is None:
        sys.exit(f'{lef_path}: no two neighbouring pins alike on the {side} side')
    lines = open(lef_path).read().split('\n')
    rect_lines = {}
    pin = None
    for index, line in enumerate(lines):
        words = line.replace(';', ' ').split()
        if words[:1] == ['PIN']:
            pin = words[1]
        elif words[:1] == ['END'] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ['RECT'] and pin in pair:
            rect_lines.setdefault(pin, []).append(index)
    if [len(rect_lines.get(name, [])) for name in pair] != [1, 1]:
        sys.exit(f'{lef_path}: {pair[0]} and {pair[1]} do not hold one RECT each')
    first, second = (rect_lines[name][0] for name in pair)
    lines[first], lines[second] = lines[second], lines[first]
    with open(out, 'w') as stream:
        stream.write('\n'.join(lines))
    with open(names_path, 'w') as stream:
        stream.write(f'{pair[0]}\n{pair[1]}\n')
    print(f'{out}: {pair[0]} and {pair[1]} exchanged on the {side} side')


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
    pins = commands.add_parser('pins')
    pins.add_argument('table', help='a table written by write, or a LEF')
    pins.add_argument('lef')
    pins.add_argument('--report', required=True)
    swap = commands.add_parser('swap')
    swap.add_argument('lef')
    swap.add_argument('--side', choices=SIDES, default='north')
    swap.add_argument('--out', required=True)
    swap.add_argument('--names', required=True, help='where the two pin names are written')
    arguments = parser.parse_args()

    if arguments.command == 'pins':
        sys.exit(compare_pins(arguments.table, arguments.lef, arguments.report))
    if arguments.command == 'swap':
        swap_pins(arguments.lef, arguments.side, arguments.out, arguments.names)
        return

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
