import re
from dataclasses import dataclass, field

# LIBERTY

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibertyGroup:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    # Newlines are kept only to end a simple attribute that lacks its semicolon.
    tokens = [token for token in LIBERTY_TOKEN.findall(open(path).read())
              if not token.startswith('/*') and token != '\\\n']
    root = LibertyGroup('file', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            if not stack:
                raise ValueError(f'{path}: unbalanced braces')
            position += 1
            continue
        if token in (';', '\n'):
            position += 1
            continue
        name = token
        while position + 1 < len(tokens) and tokens[position + 1] == '\n':
            position += 1
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = position + 2
            while end < len(tokens) and tokens[end] not in (';', '\n', '}', '{'):
                end += 1
            if end < len(tokens) and tokens[end] == '{':
                raise ValueError(f'{path}: cannot read the attribute {name}')
            stack[-1].attributes[name] = unquote(' '.join(tokens[position + 2:end]))
            position = end + 1 if end < len(tokens) and tokens[end] in (';', '\n') else end
        elif following == '(':
            end = position + 2
            args = []
            while end < len(tokens) and tokens[end] != ')':
                if tokens[end] not in (',', '\n'):
                    args.append(unquote(tokens[end]))
                end += 1
            while end + 1 < len(tokens) and tokens[end + 1] == '\n':
                end += 1
            after = tokens[end + 1] if end + 1 < len(tokens) else ''
            if after == '{':
                group = LibertyGroup(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = end + 1
        else:
            raise ValueError(f'{path}: cannot read the Liberty text near {name!r}')
    if len(stack) != 1:
        raise ValueError(f'{path}: unbalanced braces')
    return root


@dataclass
class Cell:
    name: str
    directions: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    kind: str = 'logic'               # logic, flop, latch, clock_gate, block
    scan_data: str = ''
    scan_enable: str = ''
    data_in: str = ''
    state_pins: dict = field(default_factory=dict)   # output pin: inverted
    reset_pins: dict = field(default_factory=dict)   # pin: inactive value
    through: tuple = ()               # (input, output, inverted) of a buffer or inverter


# A single pin, plain or negated ("!A", "A'", "(A)'"), as (pin, negated).
def literal(expression):
    text = re.sub(r'\s', '', expression)
    negated = False
    while True:
        if text.startswith('!'):
            text, negated = text[1:], not negated
        elif text.endswith("'"):
            text, negated = text[:-1], not negated
        elif text.startswith('(') and text.endswith(')'):
            text = text[1:-1]
        else:
            break
    return (text, negated) if re.fullmatch(r'\w+', text) else None


def cells_from_liberty(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).find('library'):
            for group in library.find('cell'):
                cell = Cell(group.args[0])
                for pin in group.find('pin') + group.find('bus'):
                    direction = pin.attributes.get('direction', '')
                    if direction in ('input', 'output', 'inout'):
                        cell.directions[pin.args[0]] = direction
                    if 'function' in pin.attributes:
                        cell.functions[pin.args[0]] = pin.attributes['function']
                state = group.find('ff') or group.find('latch')
                if group.attributes.get('clock_gating_integrated_cell'):
                    cell.kind = 'clock_gate'
                elif state:
                    cell.kind = 'flop' if state[0].kind == 'ff' else 'latch'
                    state_name, inverse_name = state[0].args[0], state[0].args[1]
                    for pin, function in cell.functions.items():
                        if function.strip() == state_name:
                            cell.state_pins[pin] = False
                        elif function.strip() == inverse_name:
                            cell.state_pins[pin] = True
                    for key in ('clear', 'preset'):
                        found = literal(state[0].attributes.get(key, ''))
                        if found:
                            cell.reset_pins[found[0]] = '1' if found[1] else '0'
                    found = literal(state[0].attributes.get('data_in', ''))
                    if cell.kind == 'latch' and found and not found[1]:
                        cell.data_in = found[0]
                    for pin in group.find('pin'):
                        if pin.attributes.get('nextstate_type') == 'scan_enable':
                            cell.scan_enable = pin.args[0]
                    for test in group.find('test_cell'):
                        for pin in test.find('pin'):
                            if pin.attributes.get('signal_type') == 'test_scan_in':
                                cell.scan_data = pin.args[0]
                else:
                    inputs = [pin for pin, way in cell.directions.items() if way == 'input']
                    outputs = [pin for pin, way in cell.directions.items() if way == 'output']
                    found = literal(cell.functions.get(outputs[0], '')) if len(outputs) == 1 else None
                    if len(inputs) == 1 and found and found[0] == inputs[0]:
                        cell.through = (inputs[0], outputs[0], found[1])
                cells[cell.name] = cell
    return cells


# NETLIST

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


@dataclass
class Connection:
    bits: list
    start: int
    end: int


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)    # pin: Connection


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)       # names in header order
    directions: dict = field(default_factory=dict)  # port: direction
    ranges: dict = field(default_factory=dict)      # vector: (msb, lsb)
    instances: list = field(default_factory=list)
    aliases: dict = field(default_factory=dict)     # bit: bit

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def width(self, port):
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            return abs(msb - lsb) + 1
        return 1

    def net(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip('sS')
    base, digits = rest[0].lower(), rest[1:].replace('_', '').lower()
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(c * 4 if c in 'xz?' else f'{int(c, 16):04b}' for c in digits)
    elif base == 'o':
        bits = ''.join(c * 3 if c in 'xz?' else f'{int(c, 8):03b}' for c in digits)
    else:
        bits = f'{int(digits):b}'
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, '0')[-width:]
    return ['$' + ('x' if bit in 'xz?' else bit) for bit in bits]


class NetlistReader:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = VERILOG_TOKEN.match(self.text, position)
            if not match:
                line = self.text.count('\n', 0, position) + 1
                raise ValueError(f'{path}:{line}: cannot read {self.text[position:position + 20]!r}')
            if match.lastgroup != 'space':
                value = match.group()
                if match.lastgroup == 'escaped':
                    value = value[1:]
                self.tokens.append((match.lastgroup, value, match.start(), match.end()))
            position = match.end()
        self.index = 0

    def fail(self, message):
        token = self.tokens[min(self.index, len(self.tokens) - 1)]
        line = self.text.count('\n', 0, token[2]) + 1
        raise ValueError(f'{self.path}:{line}: {message}')

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else ''

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail('unexpected end of file')
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.fail(f'expected {expected!r}, found {token[1]!r}')
        self.index += 1
        return token

    def take_number(self):
        kind, value, _, _ = self.take()
        if kind != 'number' or "'" in value:
            self.fail(f'expected a number, found {value!r}')
        return int(value)

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            if self.peek() != 'module':
                self.fail(f'expected a module, found {self.peek()!r}')
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take('module')
        module = Module(self.take()[1])
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                if self.peek() in ('input', 'output', 'inout'):
                    self.declaration(module, self.take()[1], header=True)
                    continue
                module.ports.append(self.take()[1])
                if self.peek() == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while self.peek() != 'endmodule':
            word = self.peek()
            if word in ('input', 'output', 'inout'):
                self.take()
                self.declaration(module, word)
            elif word in ('wire', 'tri', 'supply0', 'supply1'):
                self.take()
                self.declaration(module, None)
            elif word == 'assign':
                self.take()
                while True:
                    left = self.expression(module)
                    self.take('=')
                    right = self.expression(module)
                    if len(left) != len(right):
                        self.fail('assignment of unequal widths')
                    for target, source in zip(left, right):
                        module.aliases[target] = source
                    if self.peek() != ',':
                        break
                    self.take(',')
                self.take(';')
            else:
                module.instances.append(self.instance(module))
        self.take('endmodule')
        return module

    def declaration(self, module, direction, header=False):
        if self.peek() in ('wire', 'logic', 'reg'):
            self.take()
        vector = None
        if self.peek() == '[':
            self.take('[')
            msb = self.take_number()
            self.take(':')
            lsb = self.take_number()
            self.take(']')
            vector = (msb, lsb)
        while True:
            name = self.take()[1]
            if vector:
                module.ranges[name] = vector
            if direction:
                module.directions[name] = direction
                if header:
                    module.ports.append(name)
            if self.peek() != ',':
                break
            self.take(',')
            if header and self.peek() in ('input', 'output', 'inout'):
                return
        if not header:
            self.take(';')

    def expression(self, module):
        kind, value, _, _ = self.take()
        if value == '{':
            bits = []
            while True:
                if self.tokens[self.index][0] == 'number' and self.tokens[self.index + 1][1] == '{':
                    count = self.take_number()
                    self.take('{')
                    inner = self.expression(module)
                    self.take('}')
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.peek() != ',':
                    break
                self.take(',')
            self.take('}')
            return bits
        if kind == 'number':
            return constant_bits(value if "'" in value else f"32'd{value}")
        if kind not in ('name', 'escaped'):
            self.fail(f'cannot read the expression at {value!r}')
        if self.peek() == '[':
            self.take('[')
            msb = self.take_number()
            if self.peek() == ':':
                self.take(':')
                lsb = self.take_number()
                self.take(']')
                step = -1 if msb >= lsb else 1
                return [f'{value}[{index}]' for index in range(msb, lsb + step, step)]
            self.take(']')
            return [f'{value}[{msb}]']
        return module.bits(value)

    def instance(self, module):
        kind, master, _, _ = self.take()
        if kind not in ('name', 'escaped'):
            self.fail(f'expected a cell name, found {master!r}')
        if self.peek() == '#':
            self.fail(f'parameters on the instance of {master} are not read')
        instance = Instance(self.take()[1], master)
        self.take('(')
        while self.peek() != ')':
            self.take('.')
            pin = self.take()[1]
            self.take('(')
            first = self.tokens[self.index][2]
            bits = [] if self.peek() == ')' else self.expression(module)
            last = self.tokens[self.index][2]
            self.take(')')
            instance.pins[pin] = Connection(bits, first, last)
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        return instance


def read_netlists(paths):
    modules = {}
    texts = {}
    for path in paths:
        reader = NetlistReader(path)
        for name, module in reader.modules().items():
            if name in modules:
                raise ValueError(f'{path}: module {name} is defined twice')
            modules[name] = module
            texts[name] = (path, reader.text)
    return modules, texts


def block_cells(modules):
    cells = {}
    for module in modules.values():
        cell = Cell(module.name, kind='block')
        cell.directions = {port: module.directions[port] for port in module.ports}
        cells[module.name] = cell
    return cells


# CONNECTIVITY

# Loads and drivers of every net of one module, bit by bit.
class Connectivity:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        missing = sorted({inst.master for inst in module.instances if inst.master not in cells})
        if missing:
            raise ValueError(f'{module.name}: no Liberty or netlist for {", ".join(missing[:5])}')
        for inst in module.instances:
            cell = cells[inst.master]
            for pin, connection in inst.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise ValueError(f'{module.name}: {inst.master} has no pin {pin} ({inst.name})')
                bits = connection.bits
                width = len(bits)
                for offset, bit in enumerate(bits):
                    net = module.net(bit)
                    index = width - 1 - offset
                    entry = (inst, pin, index)
                    if direction == 'output':
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.port_loads = {}
        for port in module.ports:
            if module.directions.get(port) == 'output':
                for bit in module.bits(port):
                    self.port_loads.setdefault(module.net(bit), []).append(bit)

    def instance_net(self, inst, pin, index=0):
        connection = inst.pins.get(pin)
        if connection is None or not connection.bits:
            return None
        bits = connection.bits
        return self.module.net(bits[len(bits) - 1 - index])
