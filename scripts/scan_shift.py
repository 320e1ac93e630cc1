import argparse
import json
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import gate_netlist

SHIFT_PERIOD_NS = 50
MARGIN_CYCLES = 100


def bit_index(bit):
    match = re.search(r'\[(\d+)\]$', bit)
    return int(match.group(1)) if match else 0


@dataclass
class Chain:
    index: int
    out: int = None
    flops: int = 0
    latches: int = 0
    inverted: bool = False
    members: list = field(default_factory=list)
    own_flops: list = field(default_factory=list)


# STRUCTURAL TRACE

class Tracer:
    def __init__(self, modules, cells, scan_in='scan_in', scan_out='scan_out'):
        self.modules = modules
        self.cells = {**cells, **gate_netlist.block_cells(modules)}
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.traced = {}

    def module_chains(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        connectivity = gate_netlist.Connectivity(module, self.cells)
        chains = {}
        faults = []
        owner = {}
        used = {}
        if self.scan_in not in module.directions:
            faults.append(f'{name} has no port {self.scan_in}')
        else:
            for bit in module.bits(self.scan_in):
                chain = Chain(bit_index(bit))
                chains[chain.index] = chain
                self.walk(module, connectivity, chain, bit, owner, used, faults)

        # Every scan flop on one chain, and every chain of a block used once
        for inst in module.instances:
            cell = self.cells[inst.master]
            if cell.kind == 'flop' and cell.scan_data and inst.name not in owner:
                faults.append(f'{name}: scan flop {inst.name} is on no chain')
            if cell.kind == 'block' and inst.master in self.modules:
                block_chains, _ = self.module_chains(inst.master)
                for index in block_chains:
                    if (inst.name, index) not in used:
                        faults.append(f'{name}: chain {index} of {inst.name} is on no chain')

        self.traced[name] = (chains, faults)
        return chains, faults

    def reach(self, connectivity, starts):
        ends = []
        seen = set()
        stack = [start for start in starts if start[0] is not None]
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in connectivity.port_loads.get(net, []):
                if bit.startswith(self.scan_out + '[') or bit == self.scan_out:
                    ends.append(('port', bit_index(bit), inverted))
            for inst, pin, index in connectivity.loads.get(net, []):
                cell = self.cells[inst.master]
                if cell.kind == 'flop' and pin == cell.scan_data:
                    ends.append(('flop', inst, inverted))
                elif cell.kind == 'latch' and pin == cell.data_in:
                    ends.append(('latch', inst, inverted))
                elif cell.kind == 'block' and pin == self.scan_in:
                    ends.append(('block', (inst, index), inverted))
                elif cell.through and pin == cell.through[0]:
                    out = connectivity.instance_net(inst, cell.through[1])
                    if out is not None:
                        stack.append((out, inverted ^ cell.through[2]))
        return ends

    def walk(self, module, connectivity, chain, bit, owner, used, faults):
        label = f'{module.name} chain {chain.index}'
        starts = [(module.net(bit), False)]
        after = bit
        while True:
            ends = self.reach(connectivity, starts)
            if not ends:
                faults.append(f'{label} stops after {after}')
                return
            if len(ends) > 1:
                names = ', '.join(describe(end) for end in ends[:4])
                faults.append(f'{label} forks after {after} into {names}')
                return
            kind, target, inverted = ends[0]
            if kind == 'port':
                chain.out = target
                chain.inverted = inverted
                if target != chain.index:
                    faults.append(f'{label} leaves on {self.scan_out}[{target}]')
                return
            if kind in ('flop', 'latch'):
                if target.name in owner:
                    faults.append(f'{label} meets {target.name} again, already on chain {owner[target.name]}')
                    return
                owner[target.name] = chain.index
                chain.members.append(target.name)
                if kind == 'flop':
                    chain.flops += 1
                    chain.own_flops.append(target.name)
                else:
                    chain.latches += 1
                cell = self.cells[target.master]
                starts = [(connectivity.instance_net(target, pin), inverted ^ flip)
                          for pin, flip in cell.state_pins.items()]
                after = target.name
                continue
            inst, index = target
            if (inst.name, index) in used:
                faults.append(f'{label} enters chain {index} of {inst.name} again')
                return
            used[(inst.name, index)] = chain.index
            if inst.master not in self.modules:
                faults.append(f'{label} enters {inst.name}, whose netlist was not given')
                return
            block_chains, _ = self.module_chains(inst.master)
            block = block_chains.get(index)
            if block is None or block.out is None:
                faults.append(f'{label} enters chain {index} of {inst.name}, which is broken')
                return
            chain.flops += block.flops
            chain.latches += block.latches
            chain.members.append(f'{inst.name} chain {index}')
            starts = [(connectivity.instance_net(inst, self.scan_out, block.out), inverted ^ block.inverted)]
            after = f'{inst.name}/{self.scan_out}[{block.out}]'


def describe(end):
    kind, target, _ = end
    if kind == 'port':
        return f'port [{target}]'
    if kind == 'block':
        return f'{target[0].name} chain {target[1]}'
    return target.name


def load(netlist, blocks, liberty):
    modules, _ = gate_netlist.read_netlists([netlist] + blocks)
    cells = gate_netlist.cells_from_liberty(liberty)
    return modules, cells


# TESTBENCH

def port_table(module):
    return [(port, module.directions[port], module.width(port)) for port in module.ports]


def testbench(level, ports, clocks, resets, chains, patterns, cycles):
    names = {port for port, _, _ in ports}
    for needed in ('scan_in', 'scan_out', 'scan_en', 'test_mode'):
        if needed not in names:
            raise ValueError(f'{level} has no port {needed}')
    half = SHIFT_PERIOD_NS // 2
    lines = ['// Generated by scripts/scan_shift.py; do not edit.', '`timescale 1ns/1ps', '',
             'module scan_shift_tb;', '']
    for chain in chains:
        digits = (cycles + 3) // 4
        value = int(''.join(reversed(patterns[chain])), 2)
        lines.append(f"    localparam bit [{cycles - 1}:0] PATTERN_{chain} = {cycles}'h{value:0{digits}x};")
    lines.append('')
    for port, direction, width in ports:
        vector = f'[{width - 1}:0] ' if width > 1 else ''
        if direction == 'input':
            if port in resets:
                value = "1'b1" if resets[port] == 'low' else "1'b0"
            elif port in ('scan_en', 'test_mode'):
                value = "1'b1"
            else:
                value = "'0"
            lines.append(f'    logic {vector}{port} = {value};')
        else:
            lines.append(f'    wire {vector}{port};')
    lines.append('')
    connections = ',\n'.join(f'        .{port}({port})' for port, _, _ in ports)
    lines += [f'    {level} dut (', connections, '    );', '']
    lines.append('    // SHIFT CLOCKS')
    for clock in clocks:
        lines.append(f'    always #{half} {clock} = ~{clock};')
    lines += [
        '',
        '    // PATTERN IN, CHAINS OUT',
        '    // Each bit goes in while the clocks are low, and scan_out is read just',
        '    // before the rising edge.',
        '    initial begin',
        f'        for (int cycle = 0; cycle < {cycles}; cycle++) begin',
        '            #5;',
    ]
    for chain in chains:
        lines.append(f'            scan_in[{chain}] = PATTERN_{chain}[cycle];')
    lines += [
        f'            #{half - 10};',
        '            $display("shift %0d %b", cycle, scan_out);',
        f'            #{SHIFT_PERIOD_NS - half + 5};',
        '        end',
        f'        $display("shift done %0d", {cycles});',
        '        $finish;',
        '    end',
        '',
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def prepare(args):
    design = json.load(open(args.design))
    level = design['top']
    modules, cells = load(args.netlist, args.block, args.liberty)
    if level not in modules:
        raise ValueError(f'{args.netlist} holds no module {level}')
    tracer = Tracer(modules, cells)
    chains, faults = tracer.module_chains(level)
    for name in modules:
        if name != level:
            faults += tracer.module_chains(name)[1]
    if not chains:
        raise ValueError(f'{level}: no scan chain found')

    longest = max(chain.flops for chain in chains.values())
    cycles = longest + MARGIN_CYCLES
    patterns = {}
    for index in chains:
        draw = random.Random(f'{level} chain {index}')
        patterns[index] = ''.join(str(draw.getrandbits(1)) for _ in range(cycles))

    clocks = [clock['port'] for clock in design['clocks']]
    resets = {entry['port']: entry['active']
              for entry in [design.get('reset')] + (design.get('more_resets') or []) if entry}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    width = modules[level].width('scan_out')
    (out / 'scan_shift_tb.sv').write_text(
        testbench(level, port_table(modules[level]), clocks, resets, sorted(chains), patterns, cycles))
    record = {
        'level': level,
        'netlist': args.netlist,
        'cycles': cycles,
        'scan_out_width': width,
        'faults': faults,
        'chains': [{'index': chain.index, 'out': chain.out, 'flops': chain.flops,
                    'latches': chain.latches, 'inverted': chain.inverted,
                    'members': chain.members, 'pattern': patterns[chain.index]}
                   for chain in sorted(chains.values(), key=lambda chain: chain.index)],
    }
    (out / 'scan.json').write_text(json.dumps(record, indent=1) + '\n')
    for chain in record['chains']:
        print(f"chain {chain['index']}: {chain['flops']} flops, {chain['latches']} latches, "
              f"out {chain['out']}")
    for fault in faults:
        print(f'fault: {fault}')


# JUDGEMENT

SHIFT_LINE = re.compile(r'^shift (\d+) ([01xzXZ]+)$')
DONE_LINE = re.compile(r'^shift done (\d+)$')


def matching_delays(bits, pattern, inverted, cycles):
    found = []
    for delay in range(0, cycles - MARGIN_CYCLES // 2):
        if all(bits[cycle] == str(int(pattern[cycle - delay]) ^ inverted)
               for cycle in range(delay, cycles)):
            found.append(delay)
    return found


def judge(args):
    out = Path(args.out)
    record = json.loads((out / 'scan.json').read_text())
    cycles = record['cycles']
    width = record['scan_out_width']
    samples = {}
    done = False
    for line in (out / 'sim.log').read_text().splitlines():
        line = line.strip()
        match = SHIFT_LINE.match(line)
        if match:
            cycle, value = int(match.group(1)), match.group(2).lower()
            if len(value) != width or cycle in samples:
                raise SystemExit(f'scan shift: cannot read the line {line!r}')
            samples[cycle] = value
        elif DONE_LINE.match(line):
            done = int(DONE_LINE.match(line).group(1)) == cycles
    if not done or sorted(samples) != list(range(cycles)):
        raise SystemExit(f'scan shift: the simulation gave {len(samples)} of {cycles} cycles')

    failed = list(record['faults'])
    rows = []
    for chain in record['chains']:
        position = width - 1 - chain['index']
        bits = [samples[cycle][position] for cycle in range(cycles)]
        delays = matching_delays(bits, chain['pattern'], chain['inverted'], cycles)
        measured = ' '.join(str(delay) for delay in delays) or 'none'
        good = chain['out'] == chain['index'] and delays == [chain['flops']]
        rows.append((chain['index'], chain['flops'], chain['latches'],
                     'yes' if chain['inverted'] else 'no', measured, 'pass' if good else 'FAIL'))
        if not good:
            failed.append(f"chain {chain['index']}: traced {chain['flops']} flops, "
                          f"the simulation shows a delay of {measured}")

    header = ('chain', 'flops', 'latches', 'inverted', 'delay', 'result')
    table = [header] + [tuple(str(item) for item in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ['  '.join(item.ljust(size) for item, size in zip(row, widths)).rstrip() for row in table]
    lines.append('')
    lines += [f'fault: {fault}' for fault in failed]
    verdict = 'FAIL' if failed else 'PASS'
    lines.append(f"scan shift {record['level']}: {len(rows)} chains, {cycles} cycles, {verdict}")
    (out / 'report.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


# BAD INPUTS

def edit_netlist(path, edits):
    text = open(path).read()
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def break_netlist(args):
    modules, texts = gate_netlist.read_netlists([args.netlist] + args.block)
    level = json.load(open(args.design))['top']
    cells = gate_netlist.cells_from_liberty(args.liberty)
    tracer = Tracer(modules, cells)
    chains, faults = tracer.module_chains(level)
    if faults:
        raise SystemExit(f'{args.netlist} is already faulty: {faults[0]}')
    module = modules[level]
    by_name = {inst.name: inst for inst in module.instances}
    text = texts[level][1]
    if len(chains) < 2:
        raise SystemExit(f'{level} has fewer than two chains')
    first, second = chains[0].own_flops, chains[1].own_flops
    position = min(len(first), len(second)) // 2
    one, two = by_name[first[position]], by_name[second[position]]

    if args.mode == 'swap':
        pin_one = one.pins[cells[one.master].scan_data]
        pin_two = two.pins[cells[two.master].scan_data]
        edits = [(pin_one.start, pin_one.end, text[pin_two.start:pin_two.end]),
                 (pin_two.start, pin_two.end, text[pin_one.start:pin_one.end])]
        print(f'swapped the scan data of {one.name} (chain 0) and {two.name} (chain 1), '
              f'position {position}')
    else:
        pin = one.pins[cells[one.master].scan_enable]
        edits = [(pin.start, pin.end, "1'b0")]
        print(f'tied the scan enable of {one.name} (chain 0, position {position}) low')
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(edit_netlist(args.netlist, edits))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    for name in ('prepare', 'break'):
        command = commands.add_parser(name)
        command.add_argument('--design', required=True)
        command.add_argument('--netlist', required=True)
        command.add_argument('--liberty', nargs='+', required=True)
        command.add_argument('--out', required=True)
        command.add_argument('--block', nargs='*', default=[])
    commands.choices['break'].add_argument('--mode', choices=('swap', 'enable'), default='swap')
    command = commands.add_parser('judge')
    command.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        if args.command == 'prepare':
            prepare(args)
        elif args.command == 'break':
            break_netlist(args)
        else:
            return judge(args)
    except (OSError, ValueError, KeyError) as error:
        print(f'scan shift: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
