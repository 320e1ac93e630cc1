import argparse
import json
import random
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

import gate_netlist
import scan_shift

SHIFT_PERIOD_NS = 50
PROBE_CHUNK = 256
DEFAULT_PATTERNS = 64
SOLVER = ['z3', '-in', '-smt2']
SOLVER_WALL = 120
FAULTS_SHOWN = 50


# LIBERTY ROLES

@dataclass
class Roles:
    clock_pins: dict = field(default_factory=dict)   # flop: (pin, inverted)
    data_pins: dict = field(default_factory=dict)    # flop: functional data pin
    gate_pins: dict = field(default_factory=dict)    # clock gate: {enable, test, clock, out}


def liberty_roles(paths, cells):
    roles = Roles()
    for path in paths:
        for library in gate_netlist.parse_liberty(path).find('library'):
            for group in library.find('cell'):
                name = group.args[0]
                cell = cells.get(name)
                if cell is None:
                    continue
                if cell.kind == 'clock_gate':
                    pins = {}
                    for pin in group.find('pin'):
                        for role in ('enable', 'test', 'clock', 'out'):
                            if pin.attributes.get(f'clock_gate_{role}_pin', '').lower() == 'true':
                                pins[role] = pin.args[0]
                    roles.gate_pins[name] = pins
                elif cell.kind == 'flop':
                    found = gate_netlist.literal(group.find('ff')[0].attributes.get('clocked_on', ''))
                    if not found:
                        raise ValueError(f'{path}: cannot read the clock of {name}')
                    roles.clock_pins[name] = found
                    others = {found[0], cell.scan_data, cell.scan_enable, *cell.reset_pins}
                    data = [pin for pin, way in cell.directions.items()
                            if way == 'input' and pin not in others]
                    if len(data) != 1:
                        raise ValueError(f'{path}: {name} has no single data pin ({data})')
                    roles.data_pins[name] = data[0]
    return roles


# CHAIN POSITIONS

class Positions:
    def __init__(self, tracer):
        self.tracer = tracer
        self.connections = {}

    def connectivity(self, name):
        if name not in self.connections:
            self.connections[name] = gate_netlist.Connectivity(self.tracer.modules[name], self.tracer.cells)
        return self.connections[name]

    # Flops of one chain from scan_in on, as (path, inverted from scan_in),
    # with blocks' chains expanded in place.
    def expand(self, name, index, prefix=()):
        module = self.tracer.modules[name]
        connectivity = self.connectivity(name)
        bit = next(bit for bit in module.bits(self.tracer.scan_in) if scan_shift.bit_index(bit) == index)
        starts = [(module.net(bit), False)]
        flops = []
        while True:
            ends = self.tracer.reach(connectivity, starts)
            if len(ends) != 1:
                raise ValueError(f'{name} chain {index} does not trace to one end')
            kind, target, inverted = ends[0]
            if kind == 'port':
                return flops, inverted
            if kind in ('flop', 'latch'):
                if kind == 'flop':
                    flops.append((prefix + (target.name,), inverted))
                cell = self.tracer.cells[target.master]
                starts = [(connectivity.instance_net(target, pin), inverted ^ flip)
                          for pin, flip in cell.state_pins.items()]
                continue
            inst, block_index = target
            block = self.tracer.module_chains(inst.master)[0][block_index]
            inner, _ = self.expand(inst.master, block_index, prefix + (inst.name,))
            flops += [(path, inverted ^ flip) for path, flip in inner]
            starts = [(connectivity.instance_net(inst, self.tracer.scan_out, block.out),
                       inverted ^ block.inverted)]


# CLOCK GATES

@dataclass
class Gate:
    path: tuple
    master: str
    registers: list = field(default_factory=list)    # paths
    others: list = field(default_factory=list)       # loads that are no flop clock


def module_gates(module, connectivity, cells, roles):
    gates = []
    for inst in module.instances:
        if cells[inst.master].kind != 'clock_gate':
            continue
        pins = roles.gate_pins[inst.master]
        if len(pins) != 4:
            raise ValueError(f'{inst.name}: {inst.master} has no test pin, or the Liberty gives no pin roles')
        gate = Gate((inst.name,), inst.master)
        start = connectivity.instance_net(inst, pins['out'])
        stack = [(start, False)] if start is not None else []
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in connectivity.port_loads.get(net, []):
                gate.others.append(f'port {bit}')
            for load, pin, _ in connectivity.loads.get(net, []):
                cell = cells[load.master]
                if cell.through and pin == cell.through[0]:
                    out = connectivity.instance_net(load, cell.through[1])
                    if out is not None:
                        stack.append((out, inverted ^ cell.through[2]))
                elif cell.kind == 'flop' and pin == roles.clock_pins[load.master][0]:
                    if inverted ^ roles.clock_pins[load.master][1]:
                        gate.others.append(f'{load.name}/{pin} on the falling edge')
                    else:
                        gate.registers.append((load.name,))
                else:
                    gate.others.append(f'{load.name}/{pin}')
        gates.append(gate)
    return gates


def all_gates(positions, roles, name, prefix=()):
    module = positions.tracer.modules[name]
    cells = positions.tracer.cells
    gates = []
    for gate in module_gates(module, positions.connectivity(name), cells, roles):
        gate.path = prefix + gate.path
        gate.registers = [prefix + path for path in gate.registers]
        gates.append(gate)
    for inst in module.instances:
        if cells[inst.master].kind == 'block' and inst.master in positions.tracer.modules:
            gates += all_gates(positions, roles, inst.master, prefix + (inst.name,))
    return gates


class Instances:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.by_module = {}

    def find(self, path):
        module = self.modules[self.top]
        for depth, name in enumerate(path):
            if module.name not in self.by_module:
                self.by_module[module.name] = {inst.name: inst for inst in module.instances}
            inst = self.by_module[module.name][name]
            if depth < len(path) - 1:
                module = self.modules[inst.master]
        return inst


# ENABLE CONES
# Each gate's enable is traced back through the logic, across block ports, to
# the loaded flops and the inputs, so that its value in a pattern can be
# predicted and a pattern solved for a value that the random ones miss.
# Latches, macros and undriven nets are free: the solver may choose them,
# but only the simulation tells what they give.

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if ''.join(tokens) != re.sub(r'\s', '', text):
        raise ValueError(f'cannot read the Liberty function {text!r}')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ''

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ('+', '|'):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def both():
        terms = [exclusive()]
        while peek() in ('*', '&') or (peek() and peek() not in ('+', '|', ')', '^', "'")):
            if peek() in ('*', '&'):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def exclusive():
        left = unary()
        while peek() == '^':
            take()
            left = ('xor', [left, unary()])
        return left

    def unary():
        if peek() == '!':
            take()
            return ('not', [unary()])
        token = take()
        if token == '(':
            inner = either()
            if take() != ')':
                raise ValueError(f'cannot read the Liberty function {text!r}')
        elif token in ('0', '1'):
            inner = ('const', int(token))
        elif re.fullmatch(r'[A-Za-z_]\w*', token):
            inner = ('pin', token)
        else:
            raise ValueError(f'cannot read the Liberty function {text!r}')
        while peek() == "'":
            take()
            inner = ('not', [inner])
        return inner

    tree = either()
    if position != len(tokens):
        raise ValueError(f'cannot read the Liberty function {text!r}')
    return tree


def tree_pins(tree):
    if tree[0] == 'pin':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(tree_pins(child) for child in tree[1]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    found = [evaluate(child, values) for child in tree[1]]
    if kind == 'not':
        return None if found[0] is None else 1 - found[0]
    if kind == 'and':
        return 0 if 0 in found else None if None in found else 1
    if kind == 'or':
        return 1 if 1 in found else None if None in found else 0
    return None if None in found else found[0] ^ found[1]


def smt(tree, names):
    kind = tree[0]
    if kind == 'pin':
        return names[tree[1]]
    if kind == 'const':
        return 'true' if tree[1] else 'false'
    inner = ' '.join(smt(child, names) for child in tree[1])
    return f'({kind} {inner})'


@dataclass
class Node:
    kind: str                                    # const, flop, port, free, logic
    value: object = None                         # constant, flop path and inversion, port bit, reason
    tree: tuple = ()
    inputs: dict = field(default_factory=dict)   # pin: node


class Cones:
    def __init__(self, positions, instances, top, where, constants, driven):
        self.positions = positions
        self.where = where
        self.instances = instances
        self.modules = positions.tracer.modules
        self.cells = positions.tracer.cells
        self.top = top
        self.constants = constants   # top input bit: value
        self.driven = driven         # top input bits that the patterns set
        self.keys = {}
        self.nodes = []
        self.trees = {}

    def module_of(self, scope):
        return self.modules[self.instances.find(scope).master] if scope else self.modules[self.top]

    def tree(self, function):
        if function not in self.trees:
            self.trees[function] = parse_function(function)
        return self.trees[function]

    def add(self, key, node):
        self.keys[key] = len(self.nodes)
        self.nodes.append(node)
        return self.keys[key]

    # The node of a net, built after the nodes it reads, so that the list is
    # in evaluation order.
    def node(self, scope, net):
        stack = [(scope, net)]
        while stack:
            key = stack[-1]
            if key in self.keys:
                stack.pop()
                continue
            needed, node = self.describe(*key)
            waiting = [item for item in needed if item not in self.keys]
            if waiting:
                stack += waiting
                continue
            node.inputs = {pin: self.keys[item] for pin, item in node.inputs.items()}
            self.add(key, node)
            stack.pop()
        return self.keys[(scope, net)]

    def describe(self, scope, net):
        if net.startswith('$'):
            return [], Node('const', int(net[1])) if net[1] in '01' else Node('free', 'constant x')
        module = self.module_of(scope)
        connectivity = self.positions.connectivity(module.name)
        drivers = connectivity.drivers.get(net, [])
        if not drivers:
            port = re.sub(r'\[\d+\]$', '', net)
            if module.directions.get(port) != 'input':
                return [], Node('free', f'undriven net {net}')
            if not scope:
                if net in self.constants:
                    return [], Node('const', self.constants[net])
                if net in self.driven:
                    return [], Node('port', net)
                return [], Node('free', f'input {net}')
            parent = self.module_of(scope[:-1])
            inst = self.instances.find(scope)
            connection = inst.pins.get(port)
            if connection is None or not connection.bits:
                return [], Node('free', f'open pin {"/".join(scope)}/{port}')
            outer = parent.net(connection.bits[module.bits(port).index(net)])
            return [(scope[:-1], outer)], Node('logic', tree=('pin', 'A'), inputs={'A': (scope[:-1], outer)})
        inst, pin, index = drivers[0]
        cell = self.cells[inst.master]
        if cell.kind == 'block':
            block = self.modules[inst.master]
            bits = block.bits(pin)
            inner = block.net(bits[len(bits) - 1 - index])
            item = (scope + (inst.name,), inner)
            return [item], Node('logic', tree=('pin', 'A'), inputs={'A': item})
        path = scope + (inst.name,)
        if cell.kind == 'flop' and path in self.where:
            return [], Node('flop', (path, cell.state_pins[pin]))
        if cell.kind != 'logic' or pin not in cell.functions:
            return [], Node('free', f'{inst.master} {"/".join(path)}/{pin}')
        tree = self.tree(cell.functions[pin])
        inputs = {}
        for name in tree_pins(tree):
            found = connectivity.instance_net(inst, name)
            if found is None:
                return [], Node('free', f'open pin {inst.name}/{name}')
            inputs[name] = (scope, found)
        return list(inputs.values()), Node('logic', tree=tree, inputs=inputs)

    def reach(self, root):
        seen = set()
        stack = [root]
        while stack:
            number = stack.pop()
            if number not in seen:
                seen.add(number)
                stack += self.nodes[number].inputs.values()
        return sorted(seen)

    # The value of root from the loaded flop states and input bits, None
    # where a free node decides.
    def predict(self, root, state_of, bit_of):
        values = {}
        for number in self.reach(root):
            node = self.nodes[number]
            if node.kind == 'const':
                values[number] = node.value
            elif node.kind == 'flop':
                state = state_of(node.value[0])
                values[number] = None if state is None else state ^ node.value[1]
            elif node.kind == 'port':
                values[number] = bit_of(node.value)
            elif node.kind == 'free':
                values[number] = None
            else:
                values[number] = evaluate(node.tree, {pin: values[item] for pin, item in node.inputs.items()})
        return values[root]

    # Flop states and input bits, keyed by ('flop', path) and ('port', bit),
    # that give root the value, or None when no values can.
    def solve(self, root, value, solver):
        lines = ['(set-logic QF_UF)']
        names = {}
        for number in self.reach(root):
            node = self.nodes[number]
            name = f'n{number}'
            names[number] = name
            if node.kind == 'const':
                lines.append(f'(define-fun {name} () Bool {"true" if node.value else "false"})')
            elif node.kind in ('flop', 'port', 'free'):
                lines.append(f'(declare-const {name} Bool)')
            else:
                body = smt(node.tree, {pin: names[item] for pin, item in node.inputs.items()})
                lines.append(f'(define-fun {name} () Bool {body})')
        chosen = [number for number in names if self.nodes[number].kind in ('flop', 'port')]
        lines.append(f'(assert {"" if value else "(not "}{names[root]}{"" if value else ")"})')
        lines.append('(check-sat)')
        if chosen:
            lines.append('(get-value (' + ' '.join(names[number] for number in chosen) + '))')
        result = subprocess.run(solver, input='\n'.join(lines) + '\n', capture_output=True, text=True,
                                timeout=SOLVER_WALL)
        answer = result.stdout.split(None, 1)
        if answer and answer[0] == 'unsat':
            return None
        if not answer or answer[0] != 'sat':
            raise ValueError(f'the solver gave no answer: {result.stdout[:200]}{result.stderr[:200]}')
        found = dict(re.findall(r'\((n\d+) (true|false)\)', answer[1] if len(answer) > 1 else ''))
        if len(found) != len(chosen):
            raise ValueError('the solver left a value out')
        choice = {}
        for number in chosen:
            node = self.nodes[number]
            wanted = int(found[names[number]] == 'true')
            if node.kind == 'flop':
                choice[('flop', node.value[0])] = wanted ^ node.value[1]
            else:
                choice[('port', node.value)] = wanted
        return choice


# TESTBENCH

def verilog_name(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else f'\\{name} '


def reference(path, pin):
    return 'dut.' + '.'.join(verilog_name(name) for name in path) + '.' + pin


def probe_lines(kind, references):
    lines = []
    for chunk, start in enumerate(range(0, len(references), PROBE_CHUNK)):
        joined = ', '.join(references[start:start + PROBE_CHUNK])
        lines.append(f'        $display("probe %0d {kind} {chunk} %b", pattern, {{{joined}}});')
    return lines


def testbench(level, ports, clocks, resets, chains, cycles, loads, inputs, probes):
    names = {port for port, _, _ in ports}
    for needed in ('scan_in', 'scan_out', 'scan_en', 'test_mode'):
        if needed not in names:
            raise ValueError(f'{level} has no port {needed}')
    half = SHIFT_PERIOD_NS // 2
    digits = (cycles + 3) // 4
    lines = ['// Generated by scripts/scan_capture.py; do not edit.', '`timescale 1ns/1ps', '',
             'module scan_capture_tb;', '']
    for pattern, load in enumerate(loads):
        for chain in chains:
            value = int(''.join(reversed(load[chain])), 2)
            lines.append(f"    localparam bit [{cycles - 1}:0] LOAD_{pattern}_{chain} = {cycles}'h{value:0{digits}x};")
    lines.append('')
    for chain in chains:
        lines.append(f'    bit [{cycles - 1}:0] load_{chain};')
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

    lines += ['    // SHIFT',
              '    // The loads go in while the clocks are low, and scan_out is read just',
              '    // before the rising edge.',
              '    task automatic shift(input int unloading);',
              f'        for (int cycle = 0; cycle < {cycles}; cycle++) begin',
              '            #5;']
    lines += [f'            scan_in[{chain}] = load_{chain}[cycle];' for chain in chains]
    lines += [f'            #{half - 10};',
              '            if (unloading >= 0) $display("unload %0d %0d %b", unloading, cycle, scan_out);',
              '            #5;']
    lines += [f'            {clock} = 1;' for clock in clocks]
    lines += [f'            #{half};']
    lines += [f'            {clock} = 0;' for clock in clocks]
    lines += ['        end', '    endtask', '']

    lines += ['    // PROBES',
              '    task automatic probe(input int pattern);']
    for kind, references in probes:
        lines += probe_lines(kind, references)
    lines += ['    endtask', '']

    # scan_en falls just after the last shift edge and rises with the capture
    # clock's fall, so the gates' latches see it low for the whole low phase.
    lines += ['    // CAPTURE',
              '    task automatic capture(input int pattern);',
              '        #1 scan_en = 0;',
              f'        #{half - 6};',
              '        probe(pattern);',
              '        #5;']
    lines += [f'        {clock} = 1;' for clock in clocks]
    lines += [f'        #{half};']
    lines += [f'        {clock} = 0;' for clock in clocks]
    lines += ['        scan_en = 1;', '    endtask', '']

    lines += ['    // PATTERNS', '    initial begin']
    for pattern in range(len(loads) + 1):
        source = pattern if pattern < len(loads) else None
        for chain in chains:
            lines.append(f'        load_{chain} = ' + (f'LOAD_{source}_{chain};' if source is not None else "'0;"))
        lines.append(f'        shift({pattern - 1});')
        if source is not None:
            for port, width, value in inputs[pattern]:
                lines.append(f"        {port} = {width}'h{value:x};")
            lines.append(f'        capture({pattern});')
    lines += [f'        $display("capture done %0d", {len(loads)});', '        $finish;', '    end', '',
              'endmodule']
    return '\n'.join(lines) + '\n'


def prepare(args):
    design = json.load(open(args.design))
    level = design['top']
    modules, cells = scan_shift.load(args.netlist, args.block, args.liberty)
    if level not in modules:
        raise ValueError(f'{args.netlist} holds no module {level}')
    roles = liberty_roles(args.liberty, cells)
    tracer = scan_shift.Tracer(modules, cells)
    chains, faults = tracer.module_chains(level)
    for name in modules:
        if name != level:
            faults += tracer.module_chains(name)[1]
    if faults:
        raise ValueError(f'{level}: the scan chains are broken ({faults[0]})')
    if not chains:
        raise ValueError(f'{level}: no scan chain found')

    # Chain positions
    positions = Positions(tracer)
    where = {}
    chain_records = []
    for index in sorted(chains):
        flops, inverted = positions.expand(level, index)
        if len(flops) != chains[index].flops or inverted != chains[index].inverted:
            raise ValueError(f'{level} chain {index}: {len(flops)} flops expanded, {chains[index].flops} traced')
        for position, (path, flip) in enumerate(flops):
            where[path] = (index, position, flip)
        chain_records.append({'index': index, 'flops': len(flops), 'inverted': inverted})
    cycles = max(record['flops'] for record in chain_records)

    # Gates and their registers
    gates = all_gates(positions, roles, level)
    instances = Instances(modules, level)
    registers = []
    numbers = {}
    gate_records = []
    for gate in gates:
        members = []
        for path in gate.registers:
            if path not in where:
                raise ValueError(f'{"/".join(path)} behind {"/".join(gate.path)} is on no chain')
            if path not in numbers:
                numbers[path] = len(registers)
                chain, position, inverted = where[path]
                inst = instances.find(path)
                state = next(pin for pin, flip in cells[inst.master].state_pins.items() if not flip)
                registers.append({'path': path, 'chain': chain, 'position': position, 'inverted': inverted,
                                  'data_pin': roles.data_pins[inst.master], 'state_pin': state})
            members.append(numbers[path])
        gate_records.append({'path': gate.path, 'registers': members, 'others': gate.others,
                             'enable_pin': roles.gate_pins[gate.master]['enable'],
                             'test_pin': roles.gate_pins[gate.master]['test']})

    # Random patterns
    clocks = [clock['port'] for clock in design['clocks']]
    resets = {entry['port']: entry['active']
              for entry in [design.get('reset')] + (design.get('more_resets') or []) if entry}
    held = set(clocks) | set(resets) | {'scan_en', 'test_mode', 'scan_in'}
    top = modules[level]
    ports = scan_shift.port_table(top)
    driven = [(port, width) for port, direction, width in ports if direction == 'input' and port not in held]
    draw = random.Random(f'{level} capture')

    def random_pattern():
        load = {record['index']: [str(draw.getrandbits(1)) for _ in range(cycles)] for record in chain_records}
        return load, {port: draw.getrandbits(width) for port, width in driven}

    patterns = [random_pattern() for _ in range(args.patterns)]

    # Enables predicted, and patterns solved for the values they miss
    constants = {bit: 0 for port in clocks for bit in top.bits(port)}
    constants.update({bit: int(active == 'low') for port, active in resets.items() for bit in top.bits(port)})
    constants.update({'scan_en': 0, 'test_mode': 1})
    offsets = {bit: (port, len(top.bits(port)) - 1 - number)
               for port, _ in driven for number, bit in enumerate(top.bits(port))}
    cones = Cones(positions, instances, level, where, constants, offsets)
    roots = []
    for gate in gates:
        inst = instances.find(gate.path)
        net = positions.connectivity(cones.module_of(gate.path[:-1]).name).instance_net(
            inst, roles.gate_pins[inst.master]['enable'])
        roots.append(cones.node(gate.path[:-1], net) if net is not None else
                     cones.add((gate.path, 'open enable'), Node('free', 'open enable pin')))

    def predictions(pattern):
        load, values = pattern

        def state_of(path):
            chain, position, inverted = where[path]
            return int(load[chain][cycles - 1 - position]) ^ inverted

        def bit_of(bit):
            port, offset = offsets[bit]
            return (values[port] >> offset) & 1

        found = (cones.predict(root, state_of, bit_of) for root in roots)
        return ''.join('x' if value is None else str(value) for value in found)

    predicted = [predictions(pattern) for pattern in patterns]
    solved = []
    unreachable = []
    assignments = []
    for number, root in enumerate(roots):
        for value in '01':
            if any(row[number] == value for row in predicted):
                continue
            answer = cones.solve(root, int(value), SOLVER)
            if answer is None:
                unreachable.append((number, value))
                continue
            solved.append((number, value))
            for group in assignments:
                if all(group.get(key, wanted) == wanted for key, wanted in answer.items()):
                    group.update(answer)
                    break
            else:
                assignments.append(dict(answer))
    for assignment in assignments:
        load, values = random_pattern()
        for (kind, name), wanted in assignment.items():
            if kind == 'flop':
                chain, position, inverted = where[name]
                load[chain][cycles - 1 - position] = str(wanted ^ inverted)
            else:
                port, offset = offsets[name]
                values[port] = values[port] & ~(1 << offset) | (wanted << offset)
        patterns.append((load, values))
        predicted.append(predictions(patterns[-1]))

    loads = [{chain: ''.join(bits) for chain, bits in load.items()} for load, _ in patterns]
    inputs = [[(port, width, values[port]) for port, width in driven] for _, values in patterns]

    probes = [
        ('enable', [reference(gate['path'], gate['enable_pin']) for gate in gate_records]),
        ('test', [reference(gate['path'], gate['test_pin']) for gate in gate_records]),
        ('d', [reference(register['path'], register['data_pin']) for register in registers]),
        ('q', [reference(register['path'], register['state_pin']) for register in registers]),
    ]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / 'scan_capture_tb.sv').write_text(
        testbench(level, ports, clocks, resets, [record['index'] for record in chain_records],
                  cycles, loads, inputs, probes))
    record_gates = ['/'.join(gate['path']) for gate in gate_records]
    record = {
        'level': level,
        'netlist': args.netlist,
        'blocks': args.block,
        'cycles': cycles,
        'patterns': len(loads),
        'random_patterns': args.patterns,
        'solved': [[record_gates[number], value] for number, value in solved],
        'unreachable': [[record_gates[number], value] for number, value in unreachable],
        'predicted': predicted,
        'scan_out_width': modules[level].width('scan_out'),
        'chains': chain_records,
        'gates': [{**gate, 'path': '/'.join(gate['path'])} for gate in gate_records],
        'registers': [{**register, 'path': '/'.join(register['path'])} for register in registers],
        'probe_sizes': {kind: len(references) for kind, references in probes},
        'loads': loads,
    }
    (out / 'capture.json').write_text(json.dumps(record) + '\n')
    own = sum(1 for gate in gate_records if len(gate['path']) == 1)
    print(f'{level}: {len(chain_records)} chains, longest {cycles} flops, {own} own clock gates, '
          f'{len(gate_records) - own} in blocks, {len(registers)} registers behind them, '
          f'{args.patterns} random patterns and {len(loads) - args.patterns} solved ones')
    for number, value in solved:
        print(f'solved: {record_gates[number]} enable {value}')
    for number, value in unreachable:
        print(f'unreachable: {record_gates[number]} enable {value}')


# JUDGEMENT

PROBE_LINE = re.compile(r'^probe (\d+) (enable|test|d|q) (\d+) ([01xzXZ]+)$')
UNLOAD_LINE = re.compile(r'^unload (\d+) (\d+) ([01xzXZ]+)$')
DONE_LINE = re.compile(r'^capture done (\d+)$')


def read_log(path, record):
    patterns = record['patterns']
    probes = {}
    unloads = {}
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = PROBE_LINE.match(line)
        if match:
            key = (int(match.group(1)), match.group(2), int(match.group(3)))
            if key in probes:
                raise ValueError(f'sim.log:{number}: repeated probe line')
            probes[key] = match.group(4).lower().replace('z', 'x')
            continue
        match = UNLOAD_LINE.match(line)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            value = match.group(3).lower().replace('z', 'x')
            if key in unloads or len(value) != record['scan_out_width']:
                raise ValueError(f'sim.log:{number}: cannot read the line {line!r}')
            unloads[key] = value
            continue
        match = DONE_LINE.match(line)
        if match and int(match.group(1)) == patterns:
            done = True
            continue
        raise ValueError(f'sim.log:{number}: cannot read the line {line!r}')
    if not done:
        raise ValueError('the simulation did not finish')

    values = {}
    for pattern in range(patterns):
        for kind, size in record['probe_sizes'].items():
            chunks = (size + PROBE_CHUNK - 1) // PROBE_CHUNK
            bits = ''
            for chunk in range(chunks):
                text = probes.pop((pattern, kind, chunk), None)
                expected = min(PROBE_CHUNK, size - chunk * PROBE_CHUNK)
                if text is None or len(text) != expected:
                    raise ValueError(f'pattern {pattern}: probe {kind} {chunk} is missing or short')
                bits += text
            values[(pattern, kind)] = bits
        for cycle in range(record['cycles']):
            if (pattern, cycle) not in unloads:
                raise ValueError(f'pattern {pattern}: unload cycle {cycle} is missing')
    if probes:
        raise ValueError(f'{len(probes)} probe lines for no pattern')
    return values, unloads


def flip(bit, inverted):
    return bit if bit == 'x' or not inverted else '10'[int(bit)]


@dataclass
class Tally:
    enable_one: int = 0
    enable_zero: int = 0
    enable_unknown: int = 0
    test_one: int = 0
    loads: int = 0
    holds: int = 0
    wrong_loads: int = 0
    wrong_holds: int = 0
    unknown: int = 0
    faults: list = field(default_factory=list)


def judge(args):
    out = Path(args.out)
    record = json.loads((out / 'capture.json').read_text())
    values, unloads = read_log(out / 'sim.log', record)
    chains = {chain['index']: chain for chain in record['chains']}
    width = record['scan_out_width']
    cycles = record['cycles']
    registers = record['registers']
    faults = []

    # Loaded and unloaded values of every register, per pattern
    loaded = []
    unloaded = []
    for pattern in range(record['patterns']):
        load = record['loads'][pattern]
        loaded_now = []
        unloaded_now = []
        for number, register in enumerate(registers):
            chain = chains[register['chain']]
            position = register['position']
            entered = cycles - 1 - position
            expected = flip(load[str(chain['index'])][entered], register['inverted'])
            seen = values[(pattern, 'q')][number]
            if seen != expected:
                faults.append(f"pattern {pattern}: {register['path']} was loaded with {seen}, "
                              f"the trace gives {expected}")
            loaded_now.append(expected)
            out_bit = unloads[(pattern, chain['flops'] - 1 - position)][width - 1 - chain['index']]
            unloaded_now.append(flip(out_bit, register['inverted'] ^ chain['inverted']))
        loaded.append(loaded_now)
        unloaded.append(unloaded_now)

    # Each gate
    # A register counts in a pattern only where its D is known and differs
    # from its loaded value. An X enable leaves the pattern out for that gate,
    # and an X unloaded where a value is expected fails.
    unreachable = {}
    for path, value in record['unreachable']:
        unreachable.setdefault(path, []).append(value)
    tallies = []
    for number, gate in enumerate(record['gates']):
        tally = Tally()
        for pattern in range(record['patterns']):
            enable = values[(pattern, 'enable')][number]
            tally.test_one += values[(pattern, 'test')][number] != '0'
            expected = record['predicted'][pattern][number]
            if expected != 'x' and enable != expected:
                tally.faults.append(f"pattern {pattern}: {gate['path']} has enable {enable}, "
                                    f"the netlist's logic gives {expected}")
            if enable == 'x':
                tally.enable_unknown += 1
                continue
            if enable == '1':
                tally.enable_one += 1
            else:
                tally.enable_zero += 1
            for member in gate['registers']:
                before = loaded[pattern][member]
                data = values[(pattern, 'd')][member]
                after = unloaded[pattern][member]
                if data == 'x':
                    tally.unknown += 1
                    continue
                if data == before:
                    continue
                if after == 'x':
                    tally.faults.append(f"pattern {pattern}: {registers[member]['path']} unloads X")
                elif enable == '1' and after == data:
                    tally.loads += 1
                elif enable == '0' and after == before:
                    tally.holds += 1
                elif enable == '0':
                    tally.wrong_loads += 1
                else:
                    tally.wrong_holds += 1
        tallies.append(tally)

    def observed(tally):
        return tally.loads > 0 and tally.holds > 0 and not tally.wrong_loads and not tally.wrong_holds

    def reasons(gate, tally):
        found = []
        if not gate['registers']:
            found.append('no register behind it')
        for value, count in (('1', tally.enable_one), ('0', tally.enable_zero)):
            if value in unreachable.get(gate['path'], []):
                found.append(f'no load and input values give enable {value}')
            elif not count:
                found.append(f'enable never {value}')
        if tally.enable_unknown:
            found.append(f'enable X in {tally.enable_unknown} patterns')
        if (tally.enable_one and not tally.loads) or (tally.enable_zero and not tally.holds):
            found.append('no register whose known D differs from its loaded value')
        return ', '.join(found)

    header = ('gate', 'registers', 'enable 1', 'enable 0', 'enable X', 'test not 0', 'loads', 'holds',
              'wrong loads', 'wrong holds', 'D X', 'result')
    table = [header]
    for gate, tally in zip(record['gates'], tallies):
        table.append((gate['path'], str(len(gate['registers'])), str(tally.enable_one), str(tally.enable_zero),
                      str(tally.enable_unknown), str(tally.test_one), str(tally.loads), str(tally.holds), str(tally.wrong_loads),
                      str(tally.wrong_holds), str(tally.unknown), 'observed' if observed(tally) else 'FAIL'))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ['  '.join(item.ljust(size) for item, size in zip(row, widths)).rstrip() for row in table]
    lines.append('')

    # Summary by level
    lines.append(f"patterns: {record['patterns']}, {record['random_patterns']} random and "
                 f"{record['patterns'] - record['random_patterns']} solved for "
                 f"{len(record['solved'])} enable values that the random ones miss")
    groups = {}
    for gate, tally in zip(record['gates'], tallies):
        scope = gate['path'].split('/')[0] if '/' in gate['path'] else ''
        groups.setdefault(scope, []).append(tally)
    failed = bool(faults)
    for scope, members in sorted(groups.items()):
        label = record['level'] if not scope else f"{record['level']}/{scope}"
        seen = sum(1 for tally in members if observed(tally))
        wrong = sum(1 for tally in members if tally.wrong_loads)
        lines.append(f'gates {label}: {len(members)}, observed {seen}, loading with enable 0 {wrong}')
        failed |= seen != len(members)
    lines.append('')

    # Faults
    for gate, tally in zip(record['gates'], tallies):
        if tally.wrong_loads:
            lines.append(f"fault: {gate['path']} loads with enable 0 ({tally.wrong_loads} register loads "
                         f"in {tally.enable_zero} patterns, test enable not 0 in {tally.test_one})")
        if tally.wrong_holds:
            lines.append(f"fault: {gate['path']} holds with enable 1 ({tally.wrong_holds} register holds)")
        if not observed(tally) and not tally.wrong_loads and not tally.wrong_holds:
            lines.append(f"fault: {gate['path']} is not observed: {reasons(gate, tally)}")
        faults += tally.faults
    failed |= bool(faults) or any(tally.wrong_loads or tally.wrong_holds for tally in tallies)
    lines += [f'fault: {fault}' for fault in faults[:FAULTS_SHOWN]]
    if len(faults) > FAULTS_SHOWN:
        lines.append(f'fault: {len(faults) - FAULTS_SHOWN} more')
    lines += [f"note: {gate['path']} also drives {other}" for gate in record['gates'] for other in gate['others']]

    own = groups.get('', [])
    seen = sum(1 for tally in own if observed(tally))
    wrong = sum(1 for tally in own if tally.wrong_loads)
    verdict = 'FAIL' if failed else 'PASS'
    lines.append(f"scan capture {record['level']}: {len(own)} gates, {seen} observed, "
                 f"{wrong} loading with enable 0, {record['patterns']} patterns, {verdict}")
    (out / 'report.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(line for line in lines[len(table):] if not line.startswith('note')))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('prepare')
    command.add_argument('--design', required=True)
    command.add_argument('--netlist', required=True)
    command.add_argument('--liberty', nargs='+', required=True)
    command.add_argument('--out', required=True)
    command.add_argument('--block', nargs='*', default=[])
    command.add_argument('--patterns', type=int, default=DEFAULT_PATTERNS)
    command = commands.add_parser('judge')
    command.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        if args.command == 'prepare':
            prepare(args)
        else:
            return judge(args)
    except (OSError, ValueError, KeyError, StopIteration, subprocess.SubprocessError) as error:
        print(f'scan capture: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
