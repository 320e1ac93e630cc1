import argparse
import json
import re
import sys
from pathlib import Path

import gate_netlist

START_CYCLES = 5


# PORTS

def balanced(text, start, opening, closing):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == opening:
            depth += 1
        elif text[position] == closing:
            depth -= 1
            if depth == 0:
                return position
    raise ValueError(f'unbalanced {opening}{closing}')


PORT_ITEM = re.compile(r'^(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?(?:signed\s+)?'
                       r'(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$')


def rtl_ports(files, top):
    for path in files:
        text = open(path).read()
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
        match = re.search(rf'\bmodule\s+{top}\b', text)
        if not match:
            continue
        position = match.end()
        while text[position].isspace():
            position += 1
        if text[position] == '#':
            position = balanced(text, text.index('(', position), '(', ')') + 1
        start = text.index('(', position)
        header = text[start + 1:balanced(text, start, '(', ')')]
        ports = []
        direction = None
        for item in header.split(','):
            item = ' '.join(item.split())
            found = PORT_ITEM.match(item)
            if not found:
                raise ValueError(f'{path}: cannot read the port {item!r} of {top}')
            direction = found.group(1) or direction
            width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 1
            ports.append((found.group(4), direction, width))
        return ports
    raise ValueError(f'no module {top} in the RTL files')


def netlist_ports(netlist, top):
    modules, _ = gate_netlist.read_netlists([netlist])
    if top not in modules:
        raise ValueError(f'{netlist} holds no module {top}')
    module = modules[top]
    return [(port, module.directions[port], module.width(port)) for port in module.ports]


# TESTBENCH

def drive_value(port, width, rule):
    if rule == 'random':
        words = (width + 31) // 32
        return '{' + ', '.join(['$urandom'] * words) + '}'
    if rule == 'frame':
        return "cycle % 32 == 31"
    if re.fullmatch(r'\d+', rule):
        return f"{width}'d{rule}"
    raise ValueError(f'unknown drive {rule!r} for {port}')


AHB_PORTS = ('hsel', 'haddr', 'htrans', 'hwrite', 'hsize', 'hready', 'hreadyout', 'hresp', 'hrdata')


def ahb_reads(clock, address_bits, expected):
    for address, value in expected.items():
        if address % 4 or not 0 <= address < 1 << address_bits or not 0 <= value < 1 << 32:
            raise ValueError(f'cannot expect 0x{value:x} from the address 0x{address:x}')
    transfers = [(0x0, 2), (0x4, 2), (0x4, 0)] + [(address, 2) for address in expected]
    lines = [
        '    // AHB-LITE READS',
        '    // From the release on, STATUS, CTRL, a byte of CTRL and each word with an expected',
        '    // value are read in turn. The byte read ends with ERROR. hready follows hreadyout,',
        '    // as it does with one slave on the bus.',
        '    int reads = 0;',
        "    bit data_phase = 1'b0;",
        f"    logic [{address_bits - 1}:0] data_address = '0;",
        "    logic [2:0] data_size = '0;",
        '',
        '    always @* hready = hreadyout;',
        '',
        f'    always @(posedge {clock}) begin',
        "        if (released && hreadyout === 1'b1) begin",
        '            data_phase <= hsel && htrans[1];',
        '            data_address <= haddr;',
        '            data_size <= hsize;',
        "            hsel <= 1'b1;",
        "            htrans <= 2'b10;",
        "            hwrite <= 1'b0;",
        f'            case (reads % {len(transfers)})',
    ]
    for number, (address, size) in enumerate(transfers):
        lines.append(f"                {number}: begin haddr <= 'h{address:x}; hsize <= 3'd{size}; end")
    lines += ['            endcase', '            reads <= reads + 1;', '        end', '    end', '']
    if not expected:
        return lines

    # The data phase ends at the rising edge after a half cycle with hreadyout high, so the
    # response is taken at the falling edge, clear of the edge that the slave's flops change on
    lines += ['    // EXPECTED READ DATA']
    for number in range(len(expected)):
        lines.append(f'    int read_okay_{number} = 0;')
        lines.append(f'    int read_wrong_{number} = 0;')
        lines.append(f'    int read_error_{number} = 0;')
    lines += ['', f'    always @(negedge {clock}) begin',
              "        if (data_phase && hreadyout === 1'b1 && data_size == 3'd2) begin"]
    for number, (address, value) in enumerate(expected.items()):
        lines += [f"            if (data_address[{address_bits - 1}:2] == {address_bits - 2}'h{address >> 2:x}) begin",
                  "                if (hresp !== 1'b0) begin",
                  f'                    read_error_{number}++;',
                  f"                end else if (hrdata === 32'h{value:08x}) begin",
                  f'                    read_okay_{number}++;',
                  '                end else begin',
                  f'                    read_wrong_{number}++;',
                  f'                    if (read_wrong_{number} <= 20)',
                  f'                        $display("wrong read %0.2f ns: 0x{address:03x} = 0x%h, expected '
                  f'0x{value:08x}", $realtime, hrdata);',
                  '                end',
                  '            end']
    lines += ['        end', '    end', '']
    return lines


def testbench(top, ports, clocks, resets, releases, outputs, drives, reset_ns, cycles, ahb_clock=None,
              expected=None):
    names = {port: (direction, width) for port, direction, width in ports}
    needed = list(AHB_PORTS) + [ahb_clock] if ahb_clock else []
    for port in list(outputs) + list(drives) + list(resets) + [clock for clock, _ in clocks] + needed:
        if port not in names:
            raise ValueError(f'{top} has no port {port}')
    first = clocks[0][0]
    lines = ['// Generated by scripts/reset_check.py; do not edit.', '`timescale 1ns/1ps', '',
             'module reset_check_tb;', '']
    for port, direction, width in ports:
        vector = f'[{width - 1}:0] ' if width > 1 else ''
        if direction != 'input':
            lines.append(f'    wire {vector}{port};')
        elif port in resets:
            lines.append(f"    logic {port} = 1'b{0 if resets[port] == 'low' else 1};")
        else:
            lines.append(f"    logic {vector}{port} = '0;")
    lines.append('')
    connections = ',\n'.join(f'        .{port}({port})' for port, _, _ in ports)
    lines += [f'    {top} dut (', connections, '    );', '']

    lines.append('    // CLOCKS')
    for number, (clock, period) in enumerate(clocks):
        offset = '' if number == 0 else f'#{1.7 * number:.2f} '
        lines.append(f'    initial {offset}forever #{period / 2:g} {clock} = ~{clock};')
    lines.append('')

    # Every reset is held for its minimum length from time 0. A reset named
    # with a clock is released just after that clock's rising edge.
    lines += ['    // RESETS', "    bit released = 1'b0;", '', '    initial begin']
    lines.append(f'        #{reset_ns:g};')
    for port in resets:
        if port not in releases:
            lines.append(f"        {port} = 1'b{1 if resets[port] == 'low' else 0};")
    for port, clock in releases.items():
        lines += [f'        @(posedge {clock});', '        #1;',
                  f"        {port} = 1'b{1 if resets[port] == 'low' else 0};"]
    lines += ["        released = 1'b1;", '    end', '']

    lines += ['    // STIMULUS', '    int cycle = 0;', '', f'    always @(negedge {first}) begin',
              '        cycle <= cycle + 1;']
    for port, rule in drives.items():
        lines.append(f'        {port} <= {drive_value(port, names[port][1], rule)};')
    lines += ['    end', '']
    if ahb_clock:
        lines += ahb_reads(ahb_clock, names['haddr'][1], expected or {})

    lines += ['    // CHECK', '    int after = 0;', '    int checked = 0;', '    int samples = 0;',
              '    int unknown = 0;']
    for port in outputs:
        lines.append(f'    int active_{port} = 0;')
    lines += ['', '    task automatic sample(string clock);', '        samples++;']
    for port in outputs:
        lines += [f'        if ($isunknown({port})) begin',
                  '            unknown++;',
                  '            if (unknown <= 20)',
                  f'                $display("unknown %0.2f ns at %s: {port} = %b", $realtime, clock, {port});',
                  f"        end else if ({port} != '0) begin",
                  f'            active_{port}++;',
                  '        end']
    lines += ['    endtask', '']
    checking = f'after > {START_CYCLES} && checked < {cycles}'
    lines += [f'    always @(negedge {first}) begin',
              '        if (released)',
              '            after <= after + 1;',
              f'        if ({checking}) begin',
              f'            sample("{first}");',
              '            checked <= checked + 1;',
              '        end',
              f'        if (checked == {cycles}) begin',
              f'            $display("reset check: cycles %0d samples %0d unknown %0d", checked, samples, unknown);']
    for port in outputs:
        lines.append(f'            $display("active {port} %0d", active_{port});')
    if ahb_clock:
        lines.append('            $display("reads %0d", reads);')
    for number, address in enumerate(expected or {}):
        lines.append(f'            $display("read 0x{address:03x} okay %0d wrong %0d error %0d", '
                     f'read_okay_{number}, read_wrong_{number}, read_error_{number});')
    lines += ['            $finish;', '        end', '    end', '']
    for clock, _ in clocks[1:]:
        lines += [f'    always @(negedge {clock})', f'        if ({checking})',
                  f'            sample("{clock}");', '']
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def pairs(words):
    found = {}
    for word in words:
        key, separator, value = word.partition('=')
        if not separator:
            raise ValueError(f'expected NAME=VALUE, found {word!r}')
        found[key] = value
    return found


def prepare(args):
    design = json.load(open(args.design))
    top = design['top']
    ports = netlist_ports(args.netlist, top) if args.netlist else rtl_ports(design['files'], top)
    clocks = [(clock['port'], float(clock['period_ns'])) for clock in design['clocks']]
    resets = {entry['port']: entry['active']
              for entry in [design.get('reset')] + (design.get('more_resets') or []) if entry}
    releases = {}
    for word in args.release:
        port, _, clock = word.partition('@')
        if port not in resets or clock not in dict(clocks):
            raise ValueError(f'cannot release {word!r}: not a reset and a clock of {top}')
        releases[port] = clock
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.ahb and args.ahb not in dict(clocks):
        raise ValueError(f'{args.ahb} is not a clock of {top}')
    expected = {}
    for address, value in pairs(args.expect_read).items():
        expected[int(address, 0)] = int(value, 0)
    if expected and not args.ahb:
        raise ValueError('an expected read needs the AHB-Lite clock (--ahb)')
    (out / 'reset_check_tb.sv').write_text(testbench(
        top, ports, clocks, resets, releases, args.outputs, pairs(args.drive), args.reset_ns, args.cycles,
        args.ahb, expected))
    record = {'level': top, 'source': args.netlist or 'rtl', 'cycles': args.cycles,
              'outputs': args.outputs, 'reset_ns': args.reset_ns, 'ahb': args.ahb,
              'expected_reads': {f'0x{address:03x}': f'0x{value:08x}' for address, value in expected.items()}}
    (out / 'reset.json').write_text(json.dumps(record, indent=1) + '\n')


# JUDGEMENT

SUMMARY = re.compile(r'^reset check: cycles (\d+) samples (\d+) unknown (\d+)$')
ACTIVE = re.compile(r'^active (\w+) (\d+)$')
READS = re.compile(r'^reads (\d+)$')
EXPECTED_READ = re.compile(r'^read (0x[0-9a-f]+) okay (\d+) wrong (\d+) error (\d+)$')
UNKNOWN = re.compile(r'^unknown .*')
WRONG = re.compile(r'^wrong read .*')


def judge(args):
    out = Path(args.out)
    record = json.loads((out / 'reset.json').read_text())
    summary = None
    reads = None
    active = {}
    unknown_lines = []
    expected_counts = {}
    wrong_lines = []
    for line in (out / 'sim.log').read_text().splitlines():
        line = line.strip()
        if SUMMARY.match(line):
            summary = [int(value) for value in SUMMARY.match(line).groups()]
        elif ACTIVE.match(line):
            name, count = ACTIVE.match(line).groups()
            active[name] = int(count)
        elif READS.match(line):
            reads = int(READS.match(line).group(1))
        elif EXPECTED_READ.match(line):
            address, *counts = EXPECTED_READ.match(line).groups()
            expected_counts[address] = [int(count) for count in counts]
        elif UNKNOWN.match(line):
            unknown_lines.append(line)
        elif WRONG.match(line):
            wrong_lines.append(line)
    expected = record.get('expected_reads') or {}
    if (summary is None or summary[0] != record['cycles'] or sorted(active) != sorted(record['outputs'])
            or (reads is None) != (record['ahb'] is None) or sorted(expected_counts) != sorted(expected)):
        raise SystemExit('reset check: the simulation ended without its summary')
    cycles, samples, unknown = summary
    lines = [f"source: {record['source']}",
             f"resets held {record['reset_ns']:g} ns, then {cycles} cycles checked "
             f"from {START_CYCLES} cycles after the last release, {samples} samples", '',
             'output       nonzero samples']
    lines += [f'{name:<12} {active[name]}' for name in record['outputs']]
    if reads is not None:
        lines += ['', f'AHB-Lite reads started: {reads}']

    # Every completed read of an expected word must return its value, and one at least must complete
    wrong = 0
    missing = []
    if expected:
        lines += ['', 'address  expected    OKAY  wrong  ERROR']
        for address, value in expected.items():
            okay, wrong_reads, errors = expected_counts[address]
            lines.append(f'{address:<8} {value}  {okay:<5} {wrong_reads:<6} {errors}')
            wrong += wrong_reads
            if okay + wrong_reads == 0:
                missing.append(address)
    lines.append('')
    lines += unknown_lines
    lines += wrong_lines
    lines += [f'no read of {address} completed with OKAY' for address in missing]
    failed = unknown or wrong or missing
    verdict = 'FAIL' if failed else 'PASS'
    reads_text = f', {wrong} wrong reads' if expected else ''
    lines.append(f"reset check {record['level']}: {unknown} unknown of {samples} samples{reads_text}, {verdict}")
    (out / 'report.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


# BAD INPUT

def register_behind(module, cells, port):
    connectivity = gate_netlist.Connectivity(module, cells)
    net = module.net(port)
    for _ in range(50):
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            raise SystemExit(f'{port}: no single driver behind it')
        inst, _, _ = drivers[0]
        cell = cells[inst.master]
        if cell.kind == 'flop':
            return inst
        if not cell.through:
            raise SystemExit(f'{port} is driven by logic ({inst.name}), not by a register')
        net = connectivity.instance_net(inst, cell.through[0])
    raise SystemExit(f'{port}: no register found behind it')


def break_netlist(args):
    design = json.load(open(args.design))
    top = design['top']
    modules, texts = gate_netlist.read_netlists([args.netlist] + args.block)
    cells = {**gate_netlist.cells_from_liberty(args.liberty), **gate_netlist.block_cells(modules)}
    module = modules[top]
    if args.target in module.directions or re.sub(r'\[\d+\]$', '', args.target) in module.directions:
        inst = register_behind(module, cells, args.target)
    else:
        found = [inst for inst in module.instances
                 if inst.name == args.target or inst.name.startswith(args.target + '$')]
        if len(found) != 1:
            raise SystemExit(f'{args.target}: {len(found)} registers of that name')
        inst = found[0]
    cell = cells[inst.master]
    if not cell.reset_pins:
        raise SystemExit(f'{inst.name} has no reset')
    edits = []
    for pin, inactive in cell.reset_pins.items():
        connection = inst.pins[pin]
        edits.append((connection.start, connection.end, f"1'b{inactive}"))
    text = texts[top][1]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f'removed the reset of {inst.name}')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('prepare')
    command.add_argument('--design', required=True)
    command.add_argument('--netlist', help='the layout netlist; the RTL when left out')
    command.add_argument('--outputs', nargs='+', required=True)
    command.add_argument('--drive', nargs='*', default=[])
    command.add_argument('--release', nargs='*', default=[])
    command.add_argument('--ahb', help='the clock of an AHB-Lite slave port to read from')
    command.add_argument('--expect-read', nargs='*', default=[], metavar='ADDRESS=VALUE',
                         help='a word read over AHB-Lite after the resets, which must return VALUE')
    command.add_argument('--reset-ns', type=float, required=True)
    command.add_argument('--cycles', type=int, required=True)
    command.add_argument('--out', required=True)
    command = commands.add_parser('judge')
    command.add_argument('--out', required=True)
    command = commands.add_parser('break')
    command.add_argument('--design', required=True)
    command.add_argument('--netlist', required=True)
    command.add_argument('--liberty', nargs='+', required=True)
    command.add_argument('--block', nargs='*', default=[])
    command.add_argument('--target', required=True, help='an output port bit, or a register')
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
        print(f'reset check: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
