"""Writes a speed grade's design file from the level's own.

The grade's file differs only in the compute clock's period and target, so
that the sign-off bench and power run at the grade's clock.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design')
    parser.add_argument('--period-ns', type=float, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--check', action='store_true', help='compare with --out instead of writing it')
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    clocks = [clock for clock in design['clocks'] if clock['port'] == 'clk']
    if len(clocks) != 1:
        sys.exit(f'{arguments.design}: expected one clock on clk, found {len(clocks)}')
    clocks[0]['period_ns'] = arguments.period_ns
    clocks[0]['target_ns'] = arguments.period_ns
    text = json.dumps(design, indent=2) + '\n'

    if arguments.check:
        with open(arguments.out) as stream:
            if stream.read() != text:
                sys.exit(f'{arguments.out} differs from {arguments.design} at {arguments.period_ns} ns; run make grade-designs')
        print(f'{arguments.out}: equal to {arguments.design} at {arguments.period_ns} ns')
        return
    with open(arguments.out, 'w') as stream:
        stream.write(text)


if __name__ == '__main__':
    main()
