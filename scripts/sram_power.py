import argparse
import json
import os
import re
import sys

# MACROS
SRAM_LIBRARY = 'ihp-sg13g2/libs.ref/sg13g2_sram/lib'
CORNERS = {'slow': 'slow_1p08V_125C', 'typ': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m55C'}
STATE_MACRO = 'RM_IHPSG13_1P_64x64_c2_bm_bist'
TRACE_MACRO = 'RM_IHPSG13_1P_256x64_c2_bm_bist'
READ = {'A_MEN': True, 'A_WEN': False, 'A_REN': True}
WRITE = {'A_MEN': True, 'A_WEN': True, 'A_REN': False}

# SUSTAINED WORKLOAD
# As the specification's State records and Trace sections give it, each
# frame of 32 samples reads and writes the record of all 16 channels, two
# 64x64 words each, and writes one word into each of the four trace macros.
# At 125 MSPS a frame lasts 256 ns, and back to back frames come every 32
# cycles of 7.52 ns.
CHANNELS = 16
RECORD_WORDS = 2
TRACE_WRITES = 4
SAMPLES_PER_FRAME = 32
SAMPLE_RATE_HZ = 125e6
CLOCK_PERIOD_NS = 7.52

# The wrapper enables a macro exactly when it reads or writes, and the state
# store asserts that a read and a write never meet at one macro.
ENABLE_TOLERANCE = 1e-3


# LIBERTY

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


def group_body(text, pattern, path):
    found = re.search(pattern, text)
    if not found:
        raise ValueError(f'{path}: no group matching {pattern}')
    start = text.index('{', found.end() - 1)
    return text[start + 1:matching_brace(text, start)]


def scalar(body, name, path):
    found = re.search(rf'\b{name}\s*\(\s*"?scalar"?\s*\)\s*\{{\s*values\s*\(\s*"?([-\d.eE+]+)"?\s*\)', body)
    if not found:
        raise ValueError(f'{path}: no scalar {name} in an internal_power group of A_CLK')
    return float(found.group(1))


def unit_value(text, pattern, units, path):
    found = re.search(pattern, text)
    if not found:
        raise ValueError(f'{path}: no {pattern}')
    number, unit = found.group(1), found.group(2).lower()
    if unit not in units:
        raise ValueError(f'{path}: unit {unit} not understood')
    return float(number or 1) * units[unit]


def read_macro(path):
    text = re.sub(r'/\*.*?\*/', ' ', open(path).read(), flags=re.S)
    farad = unit_value(text, r'capacitive_load_unit\s*\(\s*([\d.]*)\s*,\s*(\w+)\s*\)',
                       {'pf': 1e-12, 'ff': 1e-15}, path)
    volt = unit_value(text, r'voltage_unit\s*:\s*"?([\d.]*)(\w+)"?', {'v': 1.0, 'mv': 1e-3}, path)
    watt = unit_value(text, r'leakage_power_unit\s*:\s*"?([\d.]*)(\w+)"?',
                      {'nw': 1e-9, 'pw': 1e-12, 'uw': 1e-6}, path)
    clock = group_body(text, r'\bpin\s*\(\s*A_CLK\s*\)\s*\{', path)
    arcs = []
    for found in re.finditer(r'\binternal_power\s*\(\s*\)\s*\{', clock):
        start = clock.index('{', found.end() - 1)
        body = clock[start + 1:matching_brace(clock, start)]
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', body)
        if not when:
            raise ValueError(f'{path}: an internal_power group of A_CLK has no when')
        # A rising and a falling edge each cycle.
        energy = (scalar(body, 'rise_power', path) + scalar(body, 'fall_power', path)) * farad * volt * volt
        arcs.append((when.group(1), energy))
    if not arcs:
        raise ValueError(f'{path}: A_CLK has no internal_power')
    leakage = re.search(r'\bcell_leakage_power\s*:\s*([-\d.eE+]+)', text)
    if not leakage:
        raise ValueError(f'{path}: no cell_leakage_power')
    return {'arcs': arcs, 'leakage_w': float(leakage.group(1)) * watt}


def holds(when, state):
    for name in re.findall(r'[A-Za-z_]\w*', when):
        if name not in state:
            raise ValueError(f'condition {when!r} names {name}, which is not modelled')
    expression = re.sub(r'[A-Za-z_]\w*', lambda name: str(state[name.group(0)]), when)
    expression = expression.replace('!', ' not ').replace('&', ' and ').replace('|', ' or ')
    if not re.fullmatch(r'[\sA-Za-z()]*', expression):
        raise ValueError(f'condition {when!r} not understood')
    return eval(expression, {'__builtins__': {}})


def access_energy(macro, state):
    matched = [energy for when, energy in macro['arcs'] if holds(when, state)]
    if len(matched) != 1:
        raise ValueError(f'{len(matched)} A_CLK conditions hold for {state}')
    return matched[0]


def library_path(root, cell, corner):
    return os.path.join(root, SRAM_LIBRARY, f'{cell}_{CORNERS[corner]}.lib')


def read_macros(root, corner):
    return {cell: read_macro(library_path(root, cell, corner)) for cell in (STATE_MACRO, TRACE_MACRO)}


# SUSTAINED POWER

def sustained(root, corners):
    print('corner\tframe_ns\tstate_read_pj\tstate_write_pj\ttrace_write_pj\tframe_pj\tsram_mw')
    for corner in corners:
        macros = read_macros(root, corner)
        state = macros[STATE_MACRO]
        trace = macros[TRACE_MACRO]
        reads = CHANNELS * RECORD_WORDS
        writes = CHANNELS * RECORD_WORDS
        frame = (reads * access_energy(state, READ) + writes * access_energy(state, WRITE)
                 + TRACE_WRITES * access_energy(trace, WRITE))
        leakage = 4 * state['leakage_w'] + 4 * trace['leakage_w']
        for frame_ns in (SAMPLES_PER_FRAME / SAMPLE_RATE_HZ * 1e9, SAMPLES_PER_FRAME * CLOCK_PERIOD_NS):
            power = frame / (frame_ns * 1e-9) + leakage
            print(f'{corner}\t{frame_ns:.2f}\t{access_energy(state, READ) * 1e12:.2f}\t'
                  f'{access_energy(state, WRITE) * 1e12:.2f}\t{access_energy(trace, WRITE) * 1e12:.2f}\t'
                  f'{frame * 1e12:.1f}\t{power * 1e3:.3f}')


# WORKLOAD POWER
# The clock pin's energy under each condition, weighted by how often the
# condition holds. The activity gives each enable's fraction of time high,
# and a product of those fractions treats the enables as independent, which
# they are not. The own figure takes a read or a write cycle from the
# enables' own fractions, since the wrapper raises A_MEN with exactly one of
# them.

def independent_weight(when, duties):
    weight = 0.0
    for men in (False, True):
        for wen in (False, True):
            for ren in (False, True):
                state = {'A_MEN': men, 'A_WEN': wen, 'A_REN': ren}
                if holds(when, state):
                    probability = 1.0
                    for name, value in state.items():
                        probability *= duties[name] if value else 1.0 - duties[name]
                    weight += probability
    return weight


def read_pins(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        expected = ['instance', 'cell', 'A_CLK_density', 'A_MEN_duty', 'A_WEN_duty', 'A_REN_duty']
        if header != expected:
            raise ValueError(f'{path}: header {header}, expected {expected}')
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(expected):
                raise ValueError(f'{path}:{number}: {len(fields)} fields')
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    return rows


def workload(root, corner, pins_path, out_path):
    macros = read_macros(root, corner)
    rows = read_pins(pins_path)
    lines = ['instance\tcell\tclock_mhz\treads_pct\twrites_pct\tindependent_mw\tcorrelated_mw']
    independent_total = 0.0
    correlated_total = 0.0
    cells = {}
    for instance, cell, density, men, wen, ren in rows:
        if cell not in macros:
            raise ValueError(f'{instance}: no model of {cell}')
        if abs(men - (wen + ren)) > ENABLE_TOLERANCE:
            raise ValueError(f'{instance}: A_MEN is high {men:.6f} of the time, but A_WEN and A_REN '
                             f'together {wen + ren:.6f}, so an enable is not a read or a write')
        macro = macros[cell]
        cycles = density / 2
        duties = {'A_MEN': men, 'A_WEN': wen, 'A_REN': ren}
        independent = cycles * sum(independent_weight(when, duties) * energy for when, energy in macro['arcs'])
        correlated = cycles * (ren * access_energy(macro, READ) + wen * access_energy(macro, WRITE))
        independent_total += independent
        correlated_total += correlated
        added = cells.setdefault(cell, {'instances': 0, 'added_w': 0.0})
        added['instances'] += 1
        added['added_w'] += correlated - independent
        lines.append(f'{instance}\t{cell}\t{cycles * 1e-6:.3f}\t{ren * 100:.4f}\t{wen * 100:.4f}\t'
                     f'{independent * 1e3:.6f}\t{correlated * 1e3:.6f}')
    if not rows:
        raise ValueError(f'{pins_path} lists no SRAM')
    lines.append(f'total\t\t\t\t\t{independent_total * 1e3:.6f}\t{correlated_total * 1e3:.6f}')
    print('\n'.join(lines))
    if out_path:
        with open(out_path, 'w') as stream:
            json.dump({'corner': corner, 'pins': pins_path, 'macros': len(rows),
                       'independent_w': independent_total, 'correlated_w': correlated_total,
                       'added_w': correlated_total - independent_total, 'cells': cells}, stream, indent=1)
            stream.write('\n')


def main():
    parser = argparse.ArgumentParser(description='SRAM clock pin power from the macros\' Liberty')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT'))
    parser.add_argument('--corner', choices=sorted(CORNERS), action='append')
    parser.add_argument('--pins', help='SRAM enables of a workload run, as the level power run writes them')
    parser.add_argument('--out', help='JSON of the workload figures')
    arguments = parser.parse_args()
    if not arguments.pdk_root:
        sys.exit('PDK_ROOT is not set')
    corners = arguments.corner or ['slow', 'typ', 'fast']
    try:
        if arguments.pins:
            if len(corners) != 1:
                sys.exit('--pins takes one --corner')
            workload(arguments.pdk_root, corners[0], arguments.pins, arguments.out)
        else:
            sustained(arguments.pdk_root, corners)
    except (OSError, ValueError) as error:
        sys.exit(f'sram_power: {error}')


if __name__ == '__main__':
    main()
