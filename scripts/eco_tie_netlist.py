# Release 1.4's synthesized netlist patch for its equivalence proofs. It runs
# only at release 1.4's commit (e4c3952), where make calls it.
import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
GATE_PIN = "SCE"


# LIBERTY
def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/|\\\n", " ", open(path).read(), flags=re.S)
    token = re.compile(r'"[^"]*"|\([^()]*\)|[{};:]|[^\s{};:()"]+')
    groups = []
    words = []
    for match in token.finditer(text):
        word = match.group(0)
        if word == "{":
            kind = words[0] if words else ""
            name = words[1].strip('()" ') if len(words) > 1 else ""
            groups.append((kind, name, {} if kind in ("pin", "bus") else None))
            if kind == "cell" and len(groups) == 2:
                cells[name] = {}
            words = []
        elif word == "}":
            kind, name, attributes = groups.pop()
            if attributes is not None and len(groups) == 2 and groups[1][0] == "cell":
                cells[groups[1][1]][name] = attributes
            words = []
        elif word == ";":
            if len(words) == 3 and words[1] == ":" and groups and groups[-1][2] is not None:
                groups[-1][2][words[0]] = words[2].strip('"')
            words = []
        else:
            words.append(word)


def kind_of(pins):
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", outputs[0].get("function", ""))
    if function == inputs[0]:
        return "buffer"
    if function == "!" + inputs[0]:
        return "inverter"
    return None


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)", re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)[1:], match.start(), match.end()))
        elif match.group(2):
            tokens.append(("name", match.group(2), match.start(), match.end()))
        elif match.group(3):
            tokens.append(("number", match.group(3), match.start(), match.end()))
        elif match.group(4):
            tokens.append(("mark", match.group(4), match.start(), match.end()))
    return tokens


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.tokens = tokenize(self.text)
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self.parse()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            line = self.text.count("\n", 0, token[2]) + 1
            sys.exit(f"line {line}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self):
        while self.peek()[1] != "module":
            if self.peek()[0] == "end":
                sys.exit("no module in the netlist")
            self.take()
        self.take("module")
        self.name = self.take()[1]
        self.skip_statement()
        while self.peek()[1] != "endmodule":
            word = self.peek()[1]
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif self.peek()[0] == "name":
                self.instance()
            else:
                sys.exit(f"unexpected '{word}' in module {self.name}")

    def declaration(self):
        direction = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        while True:
            name = self.take()[1]
            if bits is not None:
                self.ranges[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.take()[1] == ";":
                break

    def expression(self):
        # A list of (net, start, end), one for each bit.
        token = self.take()
        if token[1] == "{":
            nets = []
            while True:
                nets += self.expression()
                if self.take()[1] == "}":
                    return nets
        if token[0] == "number":
            return [("'" + token[1], token[2], token[3])]
        if token[0] != "name":
            sys.exit(f"unexpected '{token[1]}' in a connection")
        if self.peek()[1] == "[":
            self.take()
            bit = self.take()[1]
            end = self.take("]")[3]
            return [(f"{token[1]}[{bit}]", token[2], end)]
        if token[1] in self.ranges:
            return [(f"{token[1]}[{bit}]", token[2], token[3]) for bit in self.ranges[token[1]]]
        return [(token[1], token[2], token[3])]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        for (target, _, _), (source, _, _) in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            sys.exit(f"parameters on an instance of {cell} are not read")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append({"cell": cell, "name": name, "pins": pins})


# QUERY
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.sinks = []
        for instance in netlist.instances:
            pins = cells.get(instance["cell"])
            if pins is None:
                sys.exit(f"cell {instance['cell']} of {instance['name']} is in no library")
            for pin, nets in instance["pins"].items():
                direction = pins.get(pin, {}).get("direction")
                if direction is None:
                    sys.exit(f"{instance['name']}/{pin}: no pin {pin} on {instance['cell']}")
                for net, _, _ in nets:
                    if direction == "output":
                        self.drivers.setdefault(self.root(net), []).append((instance, pin))
            if instance["cell"] == GATE_CELL:
                self.sinks.append(instance)

    def root(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def driver(self, net):
        found = self.drivers.get(self.root(net), [])
        if len(found) > 1:
            sys.exit(f"net {net} has {len(found)} drivers")
        return found[0] if found else None

    def single_input(self, instance):
        pins = self.cells[instance["cell"]]
        name = next(pin for pin, data in pins.items() if data.get("direction") == "input")
        nets = instance["pins"].get(name, [])
        if len(nets) != 1:
            sys.exit(f"{instance['name']}/{name} is not connected")
        return nets[0][0]

    def source(self, net, inverters):
        # The first cell behind buffers (and, where allowed, pairs of
        # inverters), or the port or constant there.
        parity = 0
        path = []
        while True:
            found = self.driver(net)
            if found is None:
                return None, self.root(net), parity, path
            instance, _ = found
            kind = kind_of(self.cells[instance["cell"]])
            if kind == "buffer" or (kind == "inverter" and inverters):
                parity ^= kind == "inverter"
                path.append(instance["name"])
                net = self.single_input(instance)
                continue
            return instance, None, parity, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--port", default="test_mode")
    parser.add_argument("--value", default="1'b0")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    netlist = Netlist(arguments.netlist)
    graph = Graph(netlist, cells)
    if not graph.sinks:
        sys.exit(f"no {GATE_CELL} in {arguments.netlist}")

    # OR GATE
    sources = {}
    for gate in graph.sinks:
        nets = gate["pins"].get(GATE_PIN, [])
        if len(nets) != 1:
            sys.exit(f"{gate['name']}/{GATE_PIN} is not connected")
        instance, port, parity, path = graph.source(nets[0][0], inverters=True)
        if instance is None:
            sys.exit(f"{gate['name']}/{GATE_PIN} reaches {port} with no gate between")
        if parity:
            sys.exit(f"{gate['name']}/{GATE_PIN} reaches {instance['name']} through an odd number of inverters")
        sources.setdefault(instance["name"], [instance, []])[1].append((gate["name"], len(path)))
    if len(sources) != 1:
        listed = ", ".join(f"{name} ({len(found[1])} gates)" for name, found in sorted(sources.items()))
        sys.exit(f"the {len(graph.sinks)} clock gates' {GATE_PIN} pins reach {len(sources)} cells: {listed}")
    gate, reached = next(iter(sources.values()))

    # TEST MODE INPUT
    inputs = [pin for pin, data in cells[gate["cell"]].items() if data.get("direction") == "input"]
    tied = []
    for pin in inputs:
        nets = gate["pins"].get(pin, [])
        if len(nets) != 1:
            sys.exit(f"{gate['name']}/{pin} is not connected")
        instance, port, _, path = graph.source(nets[0][0], inverters=False)
        if instance is None and port == arguments.port and netlist.ports.get(port) == "input":
            tied.append((pin, nets[0], path))
    if len(tied) != 1:
        sys.exit(f"{gate['name']} ({gate['cell']}) has {len(tied)} inputs that reach {arguments.port} through buffers alone")
    pin, (net, start, end), path = tied[0]

    # CHANGED COPY
    open(arguments.output, "w").write(netlist.text[:start] + arguments.value + netlist.text[end:])
    depth = max(count for _, count in reached)
    print(f"{arguments.netlist}: {gate['name']} ({gate['cell']}) drives the {GATE_PIN} pins of {len(reached)} "
          f"clock gates through up to {depth} cells")
    print(f"{arguments.output}: {gate['name']}/{pin} on {arguments.value} instead of {net}, "
          f"which reaches {arguments.port} through {len(path)} buffers")


if __name__ == "__main__":
    main()
