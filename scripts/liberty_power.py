import argparse
import json
import re
import sys

POWER_PG_TYPES = ('primary_power', 'backup_power', 'internal_power')


def matching_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position
    raise ValueError('unbalanced braces')


def groups(text, kind, start=0, end=None):
    end = len(text) if end is None else end
    pattern = re.compile(rf'\b{kind}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{')
    found = []
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        opening = match.end() - 1
        closing = matching_brace(text, opening)
        found.append((match.group(1), match.start(), opening, closing))
        position = closing + 1


# UNITS

def library_units(text, path):
    load = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    volt = re.search(r'voltage_unit\s*:\s*"?([\d.]*)(\w+)"?\s*;', text)
    leakage = re.search(r'leakage_power_unit\s*:\s*"?([\d.]*)(\w+)"?\s*;', text)
    if not (load and volt and leakage):
        raise ValueError(f'{path}: the capacitance, voltage or leakage power unit is missing')
    farads = {'pf': 1e-12, 'ff': 1e-15}
    volts = {'v': 1.0, 'mv': 1e-3}
    watts = {'w': 1.0, 'mw': 1e-3, 'uw': 1e-6, 'nw': 1e-9, 'pw': 1e-12}
    try:
        farad = float(load.group(1)) * farads[load.group(2).lower()]
        volt = float(volt.group(1) or 1) * volts[volt.group(2).lower()]
        watt = float(leakage.group(1) or 1) * watts[leakage.group(2).lower()]
    except KeyError as error:
        raise ValueError(f'{path}: unit {error} not understood')
    # Internal energy is given in capacitance times voltage squared.
    return farad * volt * volt, watt


# POWER FIGURES

def workload_power(power_path, additions):
    report = json.load(open(power_path))
    if 'Total' not in report:
        raise ValueError(f'{power_path} has no Total group')
    total = report['Total']
    leakage = float(total['leakage'])
    dynamic = float(total['internal']) + float(total['switching'])
    for path in additions:
        dynamic += float(json.load(open(path))['added_w'])
    if dynamic <= 0 or leakage < 0:
        raise ValueError(f'{power_path}: dynamic {dynamic} W, leakage {leakage} W')
    return dynamic, leakage


def rail_shares(rails):
    shares = {}
    for rail in rails:
        name, _, share = rail.partition('=')
        shares[name] = float(share) if share else 1.0
    if abs(sum(shares.values()) - 1.0) > 1e-6:
        raise ValueError(f'the rail shares {shares} do not add up to 1')
    return shares


# VIEW

def annotate(text, path, clock, shares, dynamic_w, leakage_w, period_ns, source):
    energy_unit, leakage_unit = library_units(text, path)
    cells = groups(text, 'cell')
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells, expected one')
    name, _, cell_open, cell_close = cells[0]
    body = text[cell_open:cell_close]
    if re.search(r'\b(internal_power|leakage_power|cell_leakage_power)\b', body):
        raise ValueError(f'{path}: {name} already carries power')

    pg_pins = {pin: re.search(r'pg_type\s*:\s*"?(\w+)', text[opening:closing])
               for pin, _, opening, closing in groups(text, 'pg_pin', cell_open, cell_close)}
    for rail in shares:
        kind = pg_pins.get(rail)
        if not kind:
            raise ValueError(f'{path}: {name} has no pg_pin {rail}')
        # A ground pin returns the current that a supply pin draws, so an
        # entry of its own would count the power twice.
        if kind.group(1) not in POWER_PG_TYPES:
            raise ValueError(f'{path}: {rail} is a {kind.group(1)} pin, not a supply')

    clock_pins = [group for group in groups(text, 'pin', cell_open, cell_close) if group[0] == clock]
    if len(clock_pins) != 1:
        raise ValueError(f'{path}: {name} has no single pin {clock}')
    _, _, _, pin_close = clock_pins[0]
    if not re.search(r'\bclock\s*:\s*true\b', text[clock_pins[0][2]:pin_close]):
        raise ValueError(f'{path}: {clock} is not a clock pin')

    # The workload's switching energy of one clock cycle, half on each edge,
    # so that the power follows the clock that the integrator applies.
    cycle_energy = dynamic_w * period_ns * 1e-9 / energy_unit
    leakage = leakage_w / leakage_unit
    internal = ''
    leakage_groups = ''
    for rail, share in shares.items():
        edge = f'{cycle_energy * share / 2:.6g}'
        internal += (f'      internal_power() {{\n'
                     f'        related_pg_pin : "{rail}";\n'
                     f'        rise_power(scalar) {{\n          values("{edge}");\n        }}\n'
                     f'        fall_power(scalar) {{\n          values("{edge}");\n        }}\n'
                     f'      }}\n')
        leakage_groups += (f'    leakage_power() {{\n'
                           f'      related_pg_pin : "{rail}";\n'
                           f'      value : {leakage * share:.6g};\n'
                           f'    }}\n')

    first_pg = groups(text, 'pg_pin', cell_open, cell_close)[0][1]
    indent = text[text.rindex('\n', 0, first_pg) + 1:first_pg]
    cell_power = f'cell_leakage_power : {leakage:.6g};\n{leakage_groups}{indent}'
    pin_end = text.rindex('\n', 0, pin_close) + 1
    text = text[:pin_end] + internal + text[pin_end:]
    text = text[:first_pg] + cell_power + text[first_pg:]

    rails = ', '.join(rail if share == 1 else f'{rail} ({share:.0%})' for rail, share in shares.items())
    comment = (f'/* Power added by scripts/liberty_power.py from {source}: '
               f'{dynamic_w * 1e3:.4f} mW dynamic at a {period_ns} ns clock on {clock} '
               f'({dynamic_w * period_ns * 1e3:.4g} pJ a cycle) and {leakage_w * 1e3:.6f} mW leakage, '
               f'drawn from {rails}. */\n')
    library = re.search(r'^\s*library\s*\(', text, flags=re.M)
    if not library:
        raise ValueError(f'{path}: no library group')
    return text[:library.start()] + comment + text[library.start():]


def main():
    parser = argparse.ArgumentParser(description='Workload power in a block\'s Liberty view')
    parser.add_argument('--view', required=True, help='Liberty view written by the flow')
    parser.add_argument('--power', required=True, help='report_power JSON of the level at the view\'s corner')
    parser.add_argument('--add', action='append', default=[], help='JSON with added_w, a correction to the power')
    parser.add_argument('--period-ns', type=float, required=True, help='clock period of the workload')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--rail', action='append', help='supply pin, with its share as NAME=SHARE')
    parser.add_argument('--source', required=True, help='the run that the power comes from')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        shares = rail_shares(arguments.rail or ['VDD'])
        dynamic_w, leakage_w = workload_power(arguments.power, arguments.add)
        text = open(arguments.view).read()
        text = annotate(text, arguments.view, arguments.clock, shares, dynamic_w, leakage_w,
                        arguments.period_ns, arguments.source)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f'liberty_power: {error}')
    with open(arguments.out, 'w') as stream:
        stream.write(text)


if __name__ == '__main__':
    main()
