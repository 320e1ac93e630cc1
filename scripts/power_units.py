"""Power by unit from the sign-off's power run.

Reads the sign-off's power/instances.tsv (per-instance power on the power
window), the final netlist and the activity that the power run used, and
splits each level's power by unit into clock, sequential and combinational:

* sequential: each register's own power, by the unit its name belongs to;
* clock: each clock gate by its own unit, and each clock buffer or inverter
  shared among units in proportion to the register clock pins below it;
* combinational: each logic cell by the units of the registers, macros and
  output ports that its output reaches through logic, in proportion to how
  many of them each unit has.

For each register group it gives how often the registers are clocked and
how often their value changes in the window: clock edges per cycle (the
clock pin's toggle rate over twice the clock frequency) and value changes
per bit per cycle (the Q pin's toggle rate over the clock frequency).

Writes a tab-separated table of units and one of register groups.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
MACRO_OUTPUT = re.compile(r'^(A_DOUT|res_|scan_out)')
FLOP = re.compile(r'^sg13g2_(s?dfrbp|s?dfrbpq|dfrbpq|sdfbbp|dllrq|dlhq|dlhr|dlhrq|dllr)')
GATE = re.compile(r'^sg13g2_(s?lgcp)')
FILL = re.compile(r'^sg13g2_(fill|decap|antennanp|tiehi|tielo)')

# Units by register name, first match wins. The lane's units are per lane.
UNITS = {
    'pma_tile': [
        (r'^g_lane\[(\d)\]\.u_lane\.(lane_)', r'lane\1 lane register (broadcast)'),
        (r'^g_lane\[(\d)\]\.u_lane\.(nco_|u_offset_gate|u_frequency_gate)', r'lane\1 NCO'),
        (r'^g_lane\[(\d)\]\.u_lane\.(theta_|trig_)', r'lane\1 sine table'),
        (r'^g_lane\[(\d)\]\.u_lane\.(mix_)', r'lane\1 mixer'),
        (r'^g_lane\[(\d)\]\.u_lane\.(acc\d_|u_acc\d_gate)', r'lane\1 integrators'),
        (r'^g_lane\[(\d)\]\.u_lane\.(snapshot_|u_snapshot_gate)', r'lane\1 snapshot'),
        (r'^g_lane\[(\d)\]\.u_lane\.(captured_|previous_|report_|u_capture_gate|u_report_gate)',
         r'lane\1 offset capture and report'),
        (r'^u_comb\.', 'comb'),
        (r'^u_loop\.', 'tile loop'),
        (r'^(input_|u_position_gate|position|step)', 'input register and sequencer (broadcast)'),
        (r'^(queue_|u_queue_)', 'result queues'),
        (r'^(res_|u_result_gate)', 'result register'),
    ],
    'inula_pma': [
        (r'^g_tile\[\d\]\.u_broadcast\.', 'broadcast'),
        (r'^u_feeder\.(master_|phase_next)', 'master NCO'),
        (r'^u_feeder\.', 'feeder'),
        (r'^u_collector\.', 'collector'),
        (r'^u_actuator\.u_cordic\.', 'CORDIC'),
        (r'^u_actuator\.(unwrap_|reference_unwrapped)', 'unwrap'),
        (r'^u_actuator\.u_state\.', 'state store'),
        (r'^u_actuator\.', 'rest of the actuator'),
        (r'^u_trace\.', 'trace'),
        (r'^u_ahb\.', 'AHB slave'),
        (r'^u_bridge\.', 'bridge'),
        (r'^(u_config|u_settings)\.', 'configuration and frame settings'),
        (r'^u_reset_sync\.', 'reset synchronizer'),
        (r'^scan_lockup', 'scan lock-up latches'),
    ],
}
MACRO_UNITS = {
    'pma_tile': [],
    'inula_pma': [
        (r'^u_actuator\.u_state\.', 'state store'),
        (r'^u_trace\.', 'trace'),
        (r'^g_tile\[(\d)\]\.u_tile$', r'tile\1 (buffers to its input pins)'),
        (r'^u_tile(\d)$', r'tile\1 (buffers to its input pins)'),
    ],
}


def clean(name):
    return name.replace('\\', '')


def register_group(name):
    """The register's name without its bit index and the synthesis suffix."""
    name = re.sub(r'\$_.*$', '', name)
    return re.sub(r'\[\d+\]$', '', name)


def unit_of(level, name, macro=False):
    for pattern, unit in (MACRO_UNITS if macro else UNITS)[level]:
        match = re.search(pattern, name)
        if match:
            return match.expand(unit)
    return None


def read_netlist(path):
    """Instances as name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text[text.index(';') + 1:]
    instances = {}
    for statement in body.split(';'):
        statement = statement.strip()
        match = re.match(r'^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match or match.group(1) in ('input', 'output', 'wire', 'inout', 'assign', 'module'):
            continue
        pins = {}
        for pin, nets in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(3)):
            nets = nets.strip()
            if nets.startswith('{'):
                # A bus joined from several nets, most significant first.
                parts = [part.strip() for part in nets.strip('{}').split(',')]
                for index, net in enumerate(reversed(parts)):
                    if net:
                        pins[f'{pin}[{index}]'] = clean(net)
            elif nets:
                pins[pin] = clean(nets)
        instances[clean(match.group(2))] = (match.group(1), pins)
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace('\\', '')] = float(match.group(2))
    if not activity:
        raise ValueError(f'{path}: no activity read')
    return activity


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise ValueError(f'{path}: unexpected header {header}')
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise ValueError(f'{path}: unparsed line {line!r}')
            power[fields[0]] = (fields[1], float(fields[5]))
    return power


def is_output(cell, pin):
    if cell.startswith('sg13g2_'):
        return pin in OUTPUT_PINS
    return bool(MACRO_OUTPUT.match(pin))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--level', required=True, choices=sorted(UNITS))
    parser.add_argument('--instances', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--period-ns', type=float, required=True)
    parser.add_argument('--units', required=True, help='unit table to write')
    parser.add_argument('--groups', required=True, help='register group table to write')
    args = parser.parse_args()

    power = read_power(args.instances)
    netlist = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    f_clk = 1e9 / args.period_ns

    missing = [name for name in power if name not in netlist and not FILL.match(power[name][0])
               and power[name][1] > 0]
    if missing:
        raise ValueError(f'{len(missing)} powered instances not in the netlist, such as {missing[:3]}')

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    kind = {}
    unit = {}
    for name, (cell, pins) in netlist.items():
        if FILL.match(cell):
            kind[name] = 'fill'
        elif FLOP.match(cell):
            kind[name] = 'sequential'
            unit[name] = unit_of(args.level, name)
            if unit[name] is None:
                raise ValueError(f'register {name} belongs to no unit')
        elif GATE.match(cell):
            kind[name] = 'gate'
            unit[name] = unit_of(args.level, name) or 'clock tree'
        elif not cell.startswith('sg13g2_'):
            kind[name] = 'macro'
            unit[name] = unit_of(args.level, name, macro=True)
            if unit[name] is None:
                raise ValueError(f'macro {name} ({cell}) belongs to no unit')
        else:
            kind[name] = 'logic'

    # CLOCK NETWORK: buffers and inverters reached from the clock port
    # through buffers, inverters and gates.
    clock_cells = set()
    frontier = ['clk']
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in sinks.get(net, []):
            cell, pins = netlist[name]
            if kind[name] == 'gate' and pin == 'CLK':
                frontier.append(pins['GCLK'])
            elif kind[name] == 'logic' and re.match(r'^sg13g2_(buf|inv|clkbuf|clkinv)', cell):
                clock_cells.add(name)
                frontier.extend(net for p, net in pins.items() if is_output(cell, p))
    for name in clock_cells:
        kind[name] = 'clock'

    def clock_sinks(name, memo={}):
        """Register and macro clock pins below a clock cell, by unit."""
        if name in memo:
            return memo[name]
        counts = collections.Counter()
        cell, pins = netlist[name]
        outs = [pins['GCLK']] if kind[name] == 'gate' else [n for p, n in pins.items() if is_output(cell, p)]
        for net in outs:
            for sink, pin in sinks.get(net, []):
                if kind[sink] in ('sequential', 'macro'):
                    counts[unit[sink]] += 1
                elif kind[sink] == 'gate' and pin == 'CLK':
                    counts[unit[sink]] += 1  # the gate itself
                    counts.update(clock_sinks(sink))
                elif kind[sink] == 'clock':
                    counts.update(clock_sinks(sink))
        memo[name] = counts
        return counts

    def logic_endpoints(name, memo={}):
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()  # breaks loops
        counts = collections.Counter()
        cell, pins = netlist[name]
        for pin, net in pins.items():
            if not is_output(cell, pin):
                continue
            for sink, _ in sinks.get(net, []):
                if kind[sink] in ('sequential', 'macro', 'gate'):
                    counts[unit[sink]] += 1
                elif kind[sink] == 'logic':
                    counts.update(logic_endpoints(sink))
            if not sinks.get(net):
                counts['output ports'] += 1
        memo[name] = counts
        return counts

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(lambda: collections.Counter())
    unattributed = 0.0
    lost = []
    for name, (cell, watts) in power.items():
        if watts == 0 or name not in kind:
            continue
        k = kind[name]
        if k == 'fill':
            table['fill and taps']['combinational'] += watts
        elif k == 'sequential':
            table[unit[name]]['sequential'] += watts
        elif k == 'gate':
            table[unit[name]]['clock'] += watts
        elif k == 'macro':
            table[unit[name]]['macro'] += watts
        elif k == 'clock':
            counts = clock_sinks(name)
            total = sum(counts.values())
            if not total:
                table['clock tree, no register below']['clock'] += watts
                continue
            for u, n in counts.items():
                table[u]['clock'] += watts * n / total
                table['(clock tree buffers)']['clock_share'] += watts * n / total
        else:
            counts = logic_endpoints(name)
            total = sum(counts.values())
            if not total:
                table['logic reaching no register']['combinational'] += watts
                unattributed += watts
                lost.append((watts, name, cell))
                continue
            for u, n in counts.items():
                table[u]['combinational'] += watts * n / total

    grand = sum(watts for _, watts in power.values())
    with open(args.units, 'w') as stream:
        stream.write('unit\tclock_mw\tsequential_mw\tcombinational_mw\tmacro_mw\ttotal_mw\n')
        rows = []
        for u, parts in table.items():
            if u.startswith('('):
                continue
            total = parts['clock'] + parts['sequential'] + parts['combinational'] + parts['macro']
            rows.append((total, u, parts))
        listed = 0.0
        for total, u, parts in sorted(rows, key=lambda r: -r[0]):
            listed += total
            stream.write(f"{u}\t{parts['clock']*1e3:.3f}\t{parts['sequential']*1e3:.3f}\t"
                         f"{parts['combinational']*1e3:.3f}\t{parts['macro']*1e3:.3f}\t{total*1e3:.3f}\n")
        stream.write(f'total\t\t\t\t\t{listed*1e3:.3f}\n')
        if abs(listed - grand) > 1e-6:
            raise ValueError(f'units add up to {listed*1e3:.3f} mW, the instances to {grand*1e3:.3f} mW')

    groups = collections.defaultdict(lambda: {'bits': 0, 'clock': 0.0, 'change': 0.0, 'power': 0.0, 'unit': ''})
    for name, (cell, pins) in netlist.items():
        if kind[name] != 'sequential':
            continue
        group = groups[re.sub(r'^g_lane\[\d\]', 'g_lane[*]', register_group(name))]
        clock_pin = 'GATE_N' if cell.startswith('sg13g2_dllrq') else 'CLK'
        try:
            clock = activity[f'{name}.{clock_pin}']
            change = activity[f'{name}.Q']
        except KeyError as error:
            raise ValueError(f'no activity for {error}')
        group['bits'] += 1
        group['clock'] += clock / (2 * f_clk)
        group['change'] += change / f_clk
        group['power'] += power.get(name, ('', 0.0))[1]
        group['unit'] = re.sub(r'^lane\d', 'lane', unit[name])
    with open(args.groups, 'w') as stream:
        stream.write('register_group\tunit\tbits\tclocked_per_cycle\tchanges_per_bit_per_cycle\t'
                     'changes_per_clock\tsequential_mw\n')
        for name, group in sorted(groups.items(), key=lambda kv: -kv[1]['power']):
            bits = group['bits']
            clocked = group['clock'] / bits
            change = group['change'] / bits
            per_clock = change / clocked if clocked else 0.0
            stream.write(f"{name}\t{group['unit']}\t{bits}\t{clocked:.3f}\t{change:.4f}\t{per_clock:.4f}\t"
                         f"{group['power']*1e3:.3f}\n")
    for watts, name, cell in sorted(lost, reverse=True)[:5]:
        print(f'reaches no register: {name} ({cell}) {watts*1e3:.4f} mW')
    print(f'{args.level}: {grand*1e3:.3f} mW in {len(power)} instances; {unattributed*1e3:.3f} mW of logic reaches no register')


if __name__ == '__main__':
    main()
