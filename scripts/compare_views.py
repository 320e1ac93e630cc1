"""Compares a block's abstract and timing views with an earlier release's:
the LEF line by line, and each Liberty view's pins, directions and timing
arcs. The pins whose arcs may differ are named; any other difference, or
a named pin whose arcs do not differ, fails."""

import argparse
import re
import sys


def liberty_pins(path):
    pins = {}
    text = open(path).read()
    for match in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{', text, re.M):
        name = match.group(1)
        depth = 0
        position = match.end() - 1
        for position in range(match.end() - 1, len(text)):
            if text[position] == '{':
                depth += 1
            elif text[position] == '}':
                depth -= 1
                if depth == 0:
                    break
        body = text[match.end():position]
        direction = re.search(r'direction\s*:\s*(\w+)', body)
        arcs = set()
        for timing in re.finditer(r'timing\s*\(\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing.group(1))
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', timing.group(1))
            arcs.add((related.group(1) if related else '', kind.group(1) if kind else 'combinational'))
        pins[name] = (direction.group(1) if direction else '', arcs)
    if not pins:
        raise SystemExit(f'{path}: no pin found')
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', nargs=2, required=True, metavar=('BEFORE', 'AFTER'))
    parser.add_argument('--liberty', nargs=2, action='append', required=True, metavar=('BEFORE', 'AFTER'))
    parser.add_argument('--changed', nargs='*', default=[], help='pins whose arcs must differ')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    lines = []
    misses = 0
    before, after = open(arguments.lef[0]).read(), open(arguments.lef[1]).read()
    if before == after:
        lines.append(f'pass\tlef\t{arguments.lef[1]} equals {arguments.lef[0]}')
    else:
        misses += 1
        lines.append(f'miss\tlef\t{arguments.lef[1]} differs from {arguments.lef[0]}')

    for old_path, new_path in arguments.liberty:
        old, new = liberty_pins(old_path), liberty_pins(new_path)
        if set(old) != set(new):
            misses += 1
            lines.append(f'miss\tpins\t{new_path}: {sorted(set(old) ^ set(new))}')
        differing = sorted(name for name in set(old) & set(new) if old[name] != new[name])
        for name in differing:
            removed = sorted(old[name][1] - new[name][1])
            added = sorted(new[name][1] - old[name][1])
            state = 'pass' if name in arguments.changed else 'miss'
            misses += state == 'miss'
            lines.append(f'{state}\tarcs\t{new_path}: {name} loses {len(removed)} {removed} and gains {len(added)} {added}')
        for name in arguments.changed:
            if name not in differing:
                misses += 1
                lines.append(f'miss\tarcs\t{new_path}: {name} keeps the arcs of {old_path}')
        lines.append(f'info\tpins\t{new_path}: {len(new)} pins, {sum(len(pin[1]) for pin in new.values())} arcs, {len(differing)} pins differ')

    lines.append(f'verdict\t{"miss" if misses else "pass"}')
    open(arguments.report, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
