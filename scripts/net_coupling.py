"""Reports a net's capacitance from an extracted SPEF: its total, the part
coupled to other nets, and the largest coupled neighbours. The charge
sharing bound is the supply times the coupled share, as if every neighbour
switched at once with a sharp edge and the driver held nothing."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--spef', required=True)
    parser.add_argument('--net', required=True)
    parser.add_argument('--supply', type=float, default=1.32)
    parser.add_argument('--neighbours', type=int, default=5)
    arguments = parser.parse_args()

    text = open(arguments.spef).read()
    names = dict(re.findall(r'^\*(\d+) (\S+)$', text.split('*D_NET', 1)[0], re.M))
    index = {name.replace('\\', ''): number for number, name in names.items()}.get(arguments.net)
    if index is None:
        sys.exit(f'{arguments.spef}: no net {arguments.net}')
    block = re.search(r'^\*D_NET \*' + index + r' (\S+)\n(.*?)^\*END', text, re.M | re.S)
    if not block or '*CAP' not in block.group(2):
        sys.exit(f'{arguments.spef}: no capacitance for {arguments.net}')
    total = float(block.group(1))
    section = block.group(2).split('*CAP', 1)[1].split('*RES', 1)[0]
    coupled = {}
    grounded = 0.0
    for line in section.strip().splitlines():
        fields = line.split()
        if len(fields) == 3:
            grounded += float(fields[2])
        elif len(fields) == 4:
            number, _, pin = fields[2].lstrip('*').partition(':')
            other = names.get(number, number).replace('\\', '') + (f'/{pin}' if pin and not pin.isdigit() else '')
            coupled[other] = coupled.get(other, 0.0) + float(fields[3])
        else:
            sys.exit(f'{arguments.spef}: unread line in {arguments.net}: {line}')
    coupling = sum(coupled.values())
    if abs(grounded + coupling - total) > 1e-4 * max(total, 1e-9) + 1e-9:
        sys.exit(f'{arguments.spef}: {arguments.net} parts {grounded + coupling:.6g} differ from its total {total:.6g}')

    print(f'net\t{arguments.net}')
    print(f'total_ff\t{total * 1000:.2f}')
    print(f'coupled_ff\t{coupling * 1000:.2f}')
    print(f'coupled_share\t{coupling / total:.3f}')
    print(f'bound_v\t{arguments.supply * coupling / total:.3f} at {arguments.supply} V')
    for other, value in sorted(coupled.items(), key=lambda item: -item[1])[:arguments.neighbours]:
        print(f'neighbour\t{other}\t{value * 1000:.3f} fF')


if __name__ == '__main__':
    main()
