"""Netlist difference for a functional ECO on a routed layout.

Reads the layout's netlist and the patched RTL's synthesized netlist, both
flat. Registers keep their names across the two, while gate and net names
do not, so gates are paired by structure: a synthesized gate stands for a
layout gate of the same function whose inputs are the same layout nets,
looking through buffers and inverter pairs. For each register that the
patch changes or adds, the part of its next-state cone that the layout
lacks is written out as new cells, and the register's data pin is moved
to the cone's output. The result is a Tcl file of ECO steps for the layout
session and a summary.
"""

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

# CELL FUNCTIONS
# Drive strength is not part of a cell's function. Buffers and delay cells
# pass their input through, and pins in one group may be swapped.
BUFFERS = re.compile(r'^sg13g2_(buf_\d+|dlygate4sd\d_\d+|dlygate4sd\d+_\d+|dlygate\w*)$')
INVERTERS = re.compile(r'^sg13g2_inv_\d+$')
SEQUENTIAL = re.compile(r'^sg13g2_(s?dfr\w*|dll\w*|dlh\w*|slgcp\w*|lgcp\w*)$')
TIES = {'sg13g2_tielo': 0, 'sg13g2_tiehi': 1}
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
SYMMETRIC = {
    'and2': [['A', 'B']], 'and3': [['A', 'B', 'C']], 'and4': [['A', 'B', 'C', 'D']],
    'or2': [['A', 'B']], 'or3': [['A', 'B', 'C']], 'or4': [['A', 'B', 'C', 'D']],
    'nand2': [['A', 'B']], 'nand3': [['A', 'B', 'C']], 'nand4': [['A', 'B', 'C', 'D']],
    'nor2': [['A', 'B']], 'nor3': [['A', 'B', 'C']], 'nor4': [['A', 'B', 'C', 'D']],
    'xor2': [['A', 'B']], 'xnor2': [['A', 'B']],
    'a21o': [['A1', 'A2']], 'a21oi': [['A1', 'A2']], 'o21ai': [['A1', 'A2']],
    'a22oi': [['A1', 'A2'], ['B1', 'B2']], 'a221oi': [['A1', 'A2'], ['B1', 'B2']],
}


def function(master):
    match = re.match(r'^sg13g2_(\w+?)(_\d+)?$', master)
    return match.group(1) if match else master


# VERILOG
class Netlist:
    """A flat gate-level module: ports, instances and their pin nets, bit by bit."""

    macro_outputs = {}

    def __init__(self, path):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.read(path)
        self.index()

    @staticmethod
    def tokens(text):
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
        pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
        return pattern.findall(text)

    def read(self, path):
        tokens = self.tokens(open(path).read())
        position = 0

        def name(token):
            return token[1:] if token.startswith('\\') else token

        while position < len(tokens):
            token = tokens[position]
            if token in ('module', 'endmodule'):
                position = tokens.index(';', position) + 1 if token == 'module' else position + 1
                continue
            if token in ('input', 'output', 'inout', 'wire'):
                end = tokens.index(';', position)
                body = tokens[position + 1:end]
                width = None
                if body and body[0] == '[':
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for item in body:
                    if item == ',':
                        continue
                    self.ranges[name(item)] = width
                    if token != 'wire':
                        self.ports[name(item)] = token
                position = end + 1
                continue
            if token == 'assign':
                end = tokens.index(';', position)
                equal = tokens.index('=', position)
                left = self.bits(tokens[position + 1:equal])
                right = self.bits(tokens[equal + 1:end])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position = end + 1
                continue
            master = token
            instance = name(tokens[position + 1])
            assert tokens[position + 2] == '(', (master, instance)
            end = tokens.index(';', position)
            pins = {}
            cursor = position + 3
            while cursor < end - 1:
                if tokens[cursor] == '.':
                    pin = tokens[cursor + 1]
                    depth = 0
                    start = cursor + 3
                    cursor = start
                    while True:
                        if tokens[cursor] == '(':
                            depth += 1
                        elif tokens[cursor] == ')':
                            if depth == 0:
                                break
                            depth -= 1
                        cursor += 1
                    bits = self.bits(tokens[start:cursor])
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            pins[f'{pin}[{offset}]'] = bit
                cursor += 1
            self.instances[instance] = (master, pins)
            position = end + 1

    def bits(self, tokens):
        """Net bits of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == '{':
            parts, depth, current = [], 0, []
            for token in tokens[1:-1]:
                if token == ',' and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token in '{'
                depth -= token in '}'
                current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        token = tokens[0]
        constant = re.match(r"(\d+)'b([01xz_]+)", token)
        if constant:
            return ['1\'b' + digit for digit in constant.group(2).replace('_', '')]
        net = token[1:] if token.startswith('\\') else token
        if len(tokens) >= 4 and tokens[1] == '[' and tokens[3] == ']':
            return [f'{net}[{tokens[2]}]']
        if len(tokens) >= 6 and tokens[1] == '[' and tokens[3] == ':':
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f'{net}[{bit}]' for bit in range(high, low + step, step)]
        width = self.ranges.get(net)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f'{net}[{bit}]' for bit in range(high, low + step, step)]
        return [net]

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if pin.split('[')[0] in OUTPUT_PINS and not any(key[0] == master for key in self.macro_outputs):
                    self.driver[net] = (instance, pin)
                elif self.macro_output(master, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    @classmethod
    def macro_output(cls, master, pin):
        return (master, pin.split('[')[0]) in cls.macro_outputs

    @classmethod
    def read_lef(cls, path):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1].split('[')[0]
            elif words[0] == 'DIRECTION' and macro and pin and words[1] == 'OUTPUT':
                cls.macro_outputs[(macro, pin)] = True

    def is_register(self, instance):
        return bool(SEQUENTIAL.match(self.instances[instance][0])) and 'slgcp' not in self.instances[instance][0]


# PAIRING
class Liberty:
    """Output functions of the kit's cells, as Python expressions on integers used as bit vectors."""

    def __init__(self, path):
        self.functions = {}
        self.formulas = {}
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                self.functions[(cell, pin)] = self.compile(match.group(1))
                self.formulas[(cell, pin)] = self.formula(match.group(1))

    @staticmethod
    def compile(text):
        tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", text)
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else None

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def either():
            left = exclusive()
            while peek() in ('+', '|'):
                take()
                left = f'({left} | {exclusive()})'
            return left

        def exclusive():
            left = both()
            while peek() == '^':
                take()
                left = f'({left} ^ {both()})'
            return left

        def both():
            left = unary()
            while peek() in ('*', '&'):
                take()
                left = f'({left} & {unary()})'
            return left

        def unary():
            token = take()
            if token == '!':
                result = f'(MASK ^ {unary()})'
            elif token == '(':
                result = either()
                take()
            elif token == '0':
                result = '0'
            elif token == '1':
                result = 'MASK'
            else:
                result = token
            while peek() == "'":
                take()
                result = f'(MASK ^ {result})'
            return result

        expression = either()
        names = sorted(set(token for token in tokens if re.match(r'[A-Za-z_]', token)))
        return names, compile(expression, text, 'eval')


    @staticmethod
    def formula(text):
        """The function as an SMT-LIB term over its pin names, for the proofs."""
        tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", text)
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else None

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def either():
            left = exclusive()
            while peek() in ('+', '|'):
                take()
                left = f'(or {left} {exclusive()})'
            return left

        def exclusive():
            left = both()
            while peek() == '^':
                take()
                left = f'(xor {left} {both()})'
            return left

        def both():
            left = unary()
            while peek() in ('*', '&'):
                take()
                left = f'(and {left} {unary()})'
            return left

        def unary():
            token = take()
            if token == '!':
                result = f'(not {unary()})'
            elif token == '(':
                result = either()
                take()
            elif token == '0':
                result = 'false'
            elif token == '1':
                result = 'true'
            else:
                result = '{' + token + '}'
            while peek() == "'":
                take()
                result = f'(not {result})'
            return result

        return either()


class Pairing:
    """Nets of the two netlists paired by their values on the same random inputs.

    Register outputs, input ports and macro outputs take the same random
    words in both netlists, by name, and every gate is evaluated from its
    Liberty function. A synthesized net stands for the layout nets with its
    value. Values on random inputs can pair two nets that differ on rare
    inputs, so the patched layout is proved against the RTL afterwards.
    """

    WIDTH = 4096

    def __init__(self, layout, synthesized, liberty, seed=1):
        import random
        self.layout = layout
        self.synth = synthesized
        self.liberty = liberty
        self.mask = (1 << self.WIDTH) - 1
        self.random = random.Random(seed)
        self.leaves = {}
        self.words = {}
        self.layout_values = self.evaluate(layout)
        self.synth_values = self.evaluate(synthesized)
        # A second, independent set of patterns confirms each pairing
        self.search = (self.leaves, self.words, self.layout_values, self.synth_values)
        self.leaves = {}
        self.words = {}
        self.layout_check = self.evaluate(layout)
        self.synth_check = self.evaluate(synthesized)
        self.leaves, self.words, self.layout_values, self.synth_values = self.search
        self.by_value = {}
        for net, value in self.layout_values.items():
            if value is None:
                continue
            current = self.by_value.get(value)
            if current is None or self.preferred(net, current):
                self.by_value[value] = net

    def preferred(self, net, current):
        """Prefer a net driven by a logic gate or register over one behind a buffer."""
        def rank(name):
            driver = self.layout.driver.get(name)
            if driver is None:
                return 0
            master = self.layout.instances[driver[0]][0]
            return 2 if BUFFERS.match(master) else 1
        return rank(net) < rank(current)

    def leaf(self, key):
        """A random word for an input bit, in four quarters of patterns.

        The quarters are uniform, sparse (bits mostly 0), dense (bits mostly
        1) and small words, where each bus takes a value below 64 in every
        pattern. The last three reach the values that decodes and compares
        look for, such as a limit of 0 or a register address, which uniform
        patterns almost never hit.
        """
        if key not in self.leaves:
            quarter = self.WIDTH // 4
            uniform = self.random.getrandbits(quarter)
            sparse = 0
            dense = 0
            for bit in range(quarter):
                sparse |= (self.random.random() < 0.1) << bit
                dense |= (self.random.random() < 0.9) << bit
            bus, index = self.bus_bit(key)
            if bus not in self.words:
                self.words[bus] = [self.random.randrange(64) for _ in range(quarter)]
            small = 0
            for pattern, value in enumerate(self.words[bus]):
                small |= ((value >> index) & 1) << pattern
            self.leaves[key] = (uniform | (sparse << quarter) | (dense << (2 * quarter))
                                | (small << (3 * quarter)))
        return self.leaves[key]

    @staticmethod
    def bus_bit(key):
        """The bus that an input bit belongs to, and its index in it."""
        name = key[1] if key[0] == 'port' else key[1] + '/' + key[2]
        match = re.match(r'^(.*)\[(\d+)\]([^\[\]]*)$', name)
        if match:
            return match.group(1) + match.group(3), int(match.group(2))
        return name, 0

    def evaluate(self, netlist):
        values = {}
        state = {}

        def value(net):
            if net in values:
                return values[net]
            if net.startswith("1'b"):
                return self.mask if net.endswith('1') else 0
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                result, missing = self.net_value(netlist, current, values)
                if missing:
                    if state.get(current) == 'open':
                        values[current] = None
                        stack.pop()
                        continue
                    state[current] = 'open'
                    stack.extend(missing)
                    continue
                values[current] = result
                stack.pop()
            return values[net]

        for net in list(netlist.driver) + list(netlist.ports):
            if netlist.ports.get(net.split('[')[0]) == 'input' or net in netlist.driver:
                value(net)
        for instance, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                value(net)
        return values

    def net_value(self, netlist, net, values):
        """(value, []) when known, or (None, nets still needed)."""
        if net.startswith("1'b"):
            return (self.mask if net.endswith('1') else 0), []
        driver = netlist.driver.get(net)
        if driver is None:
            if netlist.ports.get(net.split('[')[0]) == 'input':
                return self.leaf(('port', net)), []
            return None, []
        instance, pin = driver
        master, pins = netlist.instances[instance]
        if master in TIES:
            return (self.mask if TIES[master] else 0), []
        if netlist.is_register(instance) or (master, pin.split('[')[0]) in Netlist.macro_outputs:
            return self.leaf(('cell', instance, pin)), []
        compiled = self.liberty.functions.get((master, pin))
        if compiled is None:
            return self.leaf(('cell', instance, pin)), []
        names, code = compiled
        missing = [pins[name] for name in names if pins.get(name) is not None and pins[name] not in values
                   and not pins[name].startswith("1'b")]
        if missing:
            return None, missing
        scope = {'MASK': self.mask}
        for name in names:
            source = pins.get(name)
            if source is None:
                return None, []
            known = values.get(source) if not source.startswith("1'b") else (self.mask if source.endswith('1') else 0)
            if known is None:
                return None, []
            scope[name] = known
        return eval(code, scope) & self.mask, []

    def root(self, net):
        value = self.layout_values.get(net)
        return self.by_value.get(value, net) if value is not None else net

    def complement(self, net):
        """The layout net whose inverse a synthesized net equals, or None."""
        value = self.synth_values.get(net)
        if value is None or value in (0, self.mask):
            return None
        return self.confirmed(net, self.by_value.get(value ^ self.mask), True)

    def net(self, net):
        """The layout net that a synthesized net equals, or None."""
        if net.startswith("1'b"):
            return net
        value = self.synth_values.get(net)
        if value is None:
            return None
        if value in (0, self.mask):
            # A constant only where a tie cell drives it: a net that the
            # patterns never move is built from its own cone.
            driver = self.synth.driver.get(net)
            while driver and BUFFERS.match(self.synth.instances[driver[0]][0]):
                driver = self.synth.driver.get(self.synth.instances[driver[0]][1]['A'])
            if driver and self.synth.instances[driver[0]][0] in TIES:
                return "1'b1" if value else "1'b0"
            return None
        return self.confirmed(net, self.by_value.get(value), False)

    refuted = set()
    used = set()

    def confirmed(self, net, paired, inverse):
        if paired is None or (net, paired, inverse) in self.refuted:
            return None
        wanted = self.synth_check.get(net)
        present = self.layout_check.get(paired)
        if wanted is None or present is None:
            return None
        if wanted != (present ^ self.mask if inverse else present):
            return None
        self.used.add((net, paired, inverse))
        return paired


# PATCH
def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def tcl_word(text):
    return '{' + text + '}'


# PROOF
class Prover:
    """Proves pairings with an SMT solver: both nets are written as formulas
    over the shared inputs (register outputs, ports and macro outputs, by
    name), and a pairing stands only where their difference is unsatisfiable."""

    def __init__(self, layout, synthesized, liberty, solver):
        self.netlists = {'l': layout, 's': synthesized}
        self.liberty = liberty
        self.solver = solver

    def leaf(self, side, net):
        netlist = self.netlists[side]
        if net.startswith("1'b"):
            return 'true' if net.endswith('1') else 'false'
        driver = netlist.driver.get(net)
        if driver is None:
            return 'port:' + net
        instance, pin = driver
        master, pins = netlist.instances[instance]
        if master in TIES:
            return 'true' if TIES[master] else 'false'
        if netlist.is_register(instance) or (master, pin.split('[')[0]) in Netlist.macro_outputs:
            return f'cell:{instance}/{pin}'
        if (master, pin) not in self.liberty.formulas:
            return f'{side}:{instance}/{pin}'
        return None

    def prove(self, pairs):
        names = {}
        lines = ['(set-option :produce-models false)']
        defined = set()

        def symbol(key):
            if key not in names:
                names[key] = f'v{len(names)}'
            return names[key]

        def define(side, net):
            stack = [net]
            while stack:
                current = stack[-1]
                key = (side, current)
                if key in defined:
                    stack.pop()
                    continue
                leaf = self.leaf(side, current)
                if leaf in ('true', 'false'):
                    lines.append(f'(define-fun {symbol(key)} () Bool {leaf})')
                    defined.add(key)
                    stack.pop()
                    continue
                if leaf is not None:
                    if ('leaf', leaf) not in defined:
                        lines.append(f'(declare-const {symbol(("leaf", leaf))} Bool)')
                        defined.add(('leaf', leaf))
                    lines.append(f'(define-fun {symbol(key)} () Bool {symbol(("leaf", leaf))})')
                    defined.add(key)
                    stack.pop()
                    continue
                instance, pin = self.netlists[side].driver[current]
                master, pins = self.netlists[side].instances[instance]
                formula = self.liberty.formulas[(master, pin)]
                inputs = re.findall(r'\{(\w+)\}', formula)
                missing = [pins[name] for name in inputs if (side, pins[name]) not in defined]
                if missing:
                    stack.extend(missing)
                    continue
                term = re.sub(r'\{(\w+)\}', lambda m: symbol((side, pins[m.group(1)])), formula)
                lines.append(f'(define-fun {symbol(key)} () Bool {term})')
                defined.add(key)
                stack.pop()

        queries = []
        for net, paired, inverse in sorted(pairs):
            define('s', net)
            define('l', paired)
            other = symbol(('l', paired))
            if inverse:
                other = f'(not {other})'
            lines.append('(push 1)')
            lines.append(f'(assert (not (= {symbol(("s", net))} {other})))')
            lines.append('(check-sat)')
            lines.append('(pop 1)')
            queries.append((net, paired, inverse))
        import subprocess
        import tempfile
        with tempfile.NamedTemporaryFile('w', suffix='.smt2', delete=False) as stream:
            stream.write('\n'.join(lines) + '\n')
            script = stream.name
        result = subprocess.run([self.solver, '-smt2', script], capture_output=True, text=True)
        os.unlink(script)
        answers = result.stdout.split()
        if len(answers) != len(queries) or any(answer not in ('sat', 'unsat', 'unknown') for answer in answers):
            raise SystemExit(f'eco: the solver gave {len(answers)} answers for {len(queries)} pairings: '
                             + result.stderr[-500:])
        return [query for query, answer in zip(queries, answers) if answer != 'unsat']


# PATCHED NETLIST
def write_patched(path, out, netlist, new_cells, new_registers, connections, clock_nets):
    """The netlist with the new cells and registers, the moved data pins and
    without the gates that no load reads any more, written by editing its text."""
    def reference(net):
        if net.startswith("1'b"):
            return net
        base = net.split('[')[0]
        if netlist.ranges.get(base) and net != base:
            return net
        return '\\' + net + ' ' if re.search(r'[^A-Za-z0-9_]', net) else net

    def value(entry):
        kind, net = entry
        return reference(net)

    # Moved data pins, then the gates that nothing reads
    loads = defaultdict(set)
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if (instance, pin) != netlist.driver.get(net):
                loads[net].add((instance, pin))
    for cell in list(new_cells) + list(new_registers):
        for pin, (kind, net) in cell['pins'].items():
            if kind == 'layout':
                loads[net].add((cell['name'], pin))
    moved = {}
    for name, pin, entry in connections:
        old = netlist.instances[name][1][pin]
        loads[old].discard((name, pin))
        moved[name] = (pin, value(entry))
    outputs = set(net for net, kind in netlist.ports.items() if kind == 'output')
    removed = set()
    changed = True
    while changed:
        changed = False
        for instance, (master, pins) in netlist.instances.items():
            if instance in removed or netlist.is_register(instance) or master.startswith('RM_') \
                    or master == 'pma_tile' or 'slgcp' in master or 'dll' in master:
                continue
            driven = [net for pin, net in pins.items() if netlist.driver.get(net) == (instance, pin)]
            if not driven or any(loads[net] or net in outputs or net.split('[')[0] in outputs for net in driven):
                continue
            removed.add(instance)
            for pin, net in pins.items():
                loads[net].discard((instance, pin))
            changed = True

    text = open(path).read()
    body = []
    declarations = 0
    for block in re.split(r'(?<=;\n)', text):
        match = re.match(r'\s*(\S+)\s+(\\\S+|\S+)\s*\(', block)
        if match and not match.group(1) in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            name = match.group(2)[1:] if match.group(2).startswith('\\') else match.group(2)
            if name in removed:
                continue
            if name in moved:
                pin, net = moved[name]
                block, count = re.subn(r'(\.' + pin + r'\()([^()]*)(\))', lambda m: m.group(1) + net + m.group(3), block)
                if count != 1:
                    raise SystemExit(f'eco: cannot move {name}/{pin}')
        if re.match(r'\s*(input|output|inout|wire)\b', block):
            declarations = len(body) + 1
        if block.strip() == 'endmodule':
            for cell in new_cells:
                pins = ', '.join(f'.{pin}({value(entry)})' for pin, entry in sorted(cell['pins'].items()))
                body.append(f'  {cell["master"]} {cell["name"]} ({pins});\n')
            for register in new_registers:
                pins = []
                for pin, entry in sorted(register['pins'].items()):
                    if entry[0] == 'clock':
                        pins.append(f'.{pin}({reference(clock_nets[entry[1]])})')
                    else:
                        pins.append(f'.{pin}({value(entry)})')
                body.append(f'  {register["master"]} {reference(register["name"])}({", ".join(pins)});\n')
        body.append(block)
    new_nets = sorted(set(net for cell in new_cells for kind, net in cell['pins'].values() if kind == 'new')
                      | set(net for reg in new_registers for kind, net in reg['pins'].values() if kind == 'new'))
    body[declarations:declarations] = [f'  wire {net};\n' for net in new_nets]
    open(out, 'w').write(''.join(body))
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='netlist of the routed layout')
    parser.add_argument('--synth', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--changed', required=True, help='file of register name patterns that the patch changes')
    parser.add_argument('--data-pins', default='D', help='register pins that carry next-state logic')
    parser.add_argument('--liberty', required=True, help='the cells\' Liberty, for their functions')
    parser.add_argument('--lef', action='append', default=[], help='LEF of a macro, for its pin directions')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--solver', default='z3', help='an SMT-LIB solver that reads a script with -smt2')
    parser.add_argument('--netlist-out', help='write the --layout netlist with the patch applied')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    arguments = parser.parse_args()

    for lef in arguments.lef:
        Netlist.read_lef(lef)
    layout = Netlist(arguments.layout)
    synthesized = Netlist(arguments.synth)
    patterns = [line.split('#')[0].strip() for line in open(arguments.changed)]
    patterns = [pattern for pattern in patterns if pattern]
    pairing = Pairing(layout, synthesized, Liberty(arguments.liberty))

    # REGISTERS
    registers = sorted(name for name in synthesized.instances if synthesized.is_register(name))
    added = [name for name in registers if name not in layout.instances]
    gates_removed = sorted(name for name, (master, _) in layout.instances.items()
                           if SEQUENTIAL.match(master) and 'slgcp' not in master and 'dll' not in master
                           and name not in synthesized.instances)
    differing = []
    for name in registers:
        if name in added:
            continue
        master, pins = synthesized.instances[name]
        for pin in arguments.data_pins.split(','):
            if pin not in pins:
                continue
            wanted = pairing.synth_values.get(synthesized.resolve(pins[pin]))
            present = pairing.layout_values.get(layout.instances[name][1][pin])
            if wanted is None or wanted != present:
                differing.append(name)
                break
    unlisted = [name for name in added + differing if not matches(name, patterns)]
    listed_unchanged = [pattern for pattern in patterns
                        if not any(fnmatch.fnmatchcase(name, pattern) for name in added + differing)]

    # NEW CELLS
    # The cone of each listed register's data pin, back to the nets that the
    # layout already has. Every pairing that the cones use is then proved,
    # and the cones are built again without the pairings that fail, until
    # all that are used hold.
    prover = Prover(layout, synthesized, pairing.liberty, arguments.solver)
    refuted_total = 0
    for attempt in range(20):
        pairing.used = set()
        new_nets = {}
        new_cells = []
        order = 0

        def build(net):
            nonlocal order
            paired = pairing.net(net)
            if paired is not None:
                return ('layout', paired)
            if net in new_nets:
                return ('new', new_nets[net])
            inverse = pairing.complement(net)
            if inverse is not None:
                new_nets[net] = f'{arguments.prefix}net_{len(new_nets)}'
                cell = {'name': f'{arguments.prefix}cell_{order}', 'master': 'sg13g2_inv_1',
                        'pins': {'A': ('layout', inverse), 'Y': ('new', new_nets[net])}, 'source': 'inverse'}
                order += 1
                new_cells.append(cell)
                return ('new', new_nets[net])
            driver = synthesized.driver.get(net)
            if driver is None:
                raise SystemExit(f'eco: net {net} has no driver in the synthesized netlist')
            instance, pin = driver
            master, pins = synthesized.instances[instance]
            if synthesized.is_register(instance):
                new_nets[net] = f'{arguments.prefix}q_{len(new_nets)}'
                return ('new', new_nets[net])
            if master.startswith('RM_') or master == 'pma_tile':
                raise SystemExit(f'eco: macro output {instance}/{pin} is not in the layout')
            new_nets[net] = f'{arguments.prefix}net_{len(new_nets)}'
            cell = {'name': f'{arguments.prefix}cell_{order}', 'master': master, 'pins': {}, 'source': instance}
            order += 1
            new_cells.append(cell)
            cell['pins'][pin] = ('new', new_nets[net])
            for other, other_net in pins.items():
                if other == pin:
                    continue
                if other in OUTPUT_PINS:
                    cell['pins'][other] = ('new', build_output(other_net))
                    continue
                cell['pins'][other] = build(other_net)
            return ('new', new_nets[net])

        def build_output(net):
            if net not in new_nets:
                new_nets[net] = f'{arguments.prefix}net_{len(new_nets)}'
            return new_nets[net]

        connections = []
        for name in registers:
            if not matches(name, patterns) or name not in differing:
                continue
            master, pins = synthesized.instances[name]
            for pin in arguments.data_pins.split(','):
                if pin in pins:
                    connections.append((name, pin, build(pins[pin])))

        new_registers = []
        for name in added:
            if not matches(name, patterns):
                continue
            master, pins = synthesized.instances[name]
            register = {'name': name, 'master': master, 'pins': {}}
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    register['pins'][pin] = ('new', build_output(net))
                elif pin == 'CLK':
                    driver = synthesized.driver.get(net)
                    register['pins'][pin] = ('clock', f'{driver[0]}/{driver[1]}' if driver else f'port:{net}')
                else:
                    register['pins'][pin] = build(net)
            new_registers.append(register)


        failed = prover.prove(pairing.used)
        print(f'eco: build {attempt + 1}: {len(pairing.used)} pairings used, {len(failed)} not proved')
        if not failed:
            break
        refuted_total += len(failed)
        pairing.refuted.update(failed)
    else:
        raise SystemExit('eco: pairings still fail after 20 builds')

    # TCL
    lines = ['# Written by flow/inula_pma/eco_netlist.py: the netlist part of the ECO.']
    lines.append(f'set eco_nets {{{" ".join(sorted(set(new_nets.values())))}}}')
    lines.append('foreach name $eco_nets { eco_net $name }')
    for cell in new_cells:
        terms = ' '.join(f'{pin} {tcl_word(net[1])}' if net[0] != 'layout' or not net[1].startswith("1'b")
                         else f'{pin} {{const{net[1][-1]}}}' for pin, net in sorted(cell['pins'].items()))
        lines.append(f'eco_cell {cell["name"]} {cell["master"]} {{{terms}}}')
    for register in new_registers:
        terms = []
        for pin, net in sorted(register['pins'].items()):
            if net[0] == 'clock':
                continue
            value = f'{{const{net[1][-1]}}}' if net[0] == 'layout' and net[1].startswith("1'b") else tcl_word(net[1])
            terms.append(f'{pin} {value}')
        clock = register['pins'].get('CLK', ('clock', ''))[1]
        lines.append(f'eco_register {tcl_word(register["name"])} {register["master"]} {tcl_word(clock)} {{{" ".join(terms)}}}')
    for name, pin, net in connections:
        value = f'{{const{net[1][-1]}}}' if net[0] == 'layout' and net[1].startswith("1'b") else tcl_word(net[1])
        lines.append(f'eco_connect {tcl_word(name)} {pin} {value}')
    open(arguments.tcl, 'w').write('\n'.join(lines) + '\n')

    if arguments.netlist_out:
        clock_nets = {}
        for register in new_registers:
            clock = register['pins']['CLK'][1]
            if clock.startswith('port:'):
                clock_nets[clock] = clock[5:]
            else:
                instance, pin = clock.split('/')
                clock_nets[clock] = layout.instances[instance][1][pin]
        swept = write_patched(arguments.layout, arguments.netlist_out, layout, new_cells, new_registers,
                              connections, clock_nets)
        print(f'eco: patched netlist written with {len(swept)} cells removed')

    masters = defaultdict(int)
    for cell in new_cells:
        masters[cell['master']] += 1
    summary = {
        'registers_added': [register['name'] for register in new_registers],
        'registers_changed': sorted(set(name for name, _, _ in connections if name not in added)),
        'registers_differing_unlisted': unlisted,
        'patterns_without_register': listed_unchanged,
        'registers_removed': gates_removed,
        'cells_added': len(new_cells),
        'cells_added_by_master': dict(sorted(masters.items())),
        'nets_added': len(new_nets),
    }
    json.dump(summary, open(arguments.summary, 'w'), indent=1)
    print(f'eco: {len(new_registers)} registers added, {len(summary["registers_changed"])} changed, '
          f'{len(new_cells)} gates added, {len(unlisted)} registers differ outside the list')
    if listed_unchanged:
        print('eco: patterns that match no changed register: ' + ', '.join(listed_unchanged))


if __name__ == '__main__':
    main()
