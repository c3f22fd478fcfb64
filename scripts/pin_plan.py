#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r'^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$')
LAYER = re.compile(r'\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
PLACED = re.compile(r'\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;')


def fail(message):
    print(f'FAIL pin plan: {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--source', required=True, help='what the DEF is, for the file comment')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    try:
        lines = open(arguments.layout).read().splitlines()
    except OSError as error:
        fail(f'{arguments.layout} can\'t be read: {error}')

    units = None
    pins = []
    inside = False
    current = None
    for line in lines:
        words = line.split()
        if words[:1] == ['UNITS']:
            units = int(words[3])
        elif words[:1] == ['PINS']:
            inside = True
        elif words[:2] == ['END', 'PINS']:
            inside = False
        elif inside:
            match = PIN.match(line)
            if match:
                special = 'SPECIAL' in match.group(2)
                current = None if special else {'name': match.group(1)}
                if current:
                    pins.append(current)
                continue
            if current is None:
                continue
            match = LAYER.search(line)
            if match:
                if 'layer' in current:
                    fail(f'{current["name"]} has more than one shape')
                current['layer'] = match.group(1)
                current['box'] = [int(value) for value in match.groups()[1:]]
            match = PLACED.search(line)
            if match:
                if match.group(4) != 'N':
                    fail(f'{current["name"]} is placed {match.group(4)}, not N')
                current['at'] = (int(match.group(2)), int(match.group(3)))
    if units is None or not pins:
        fail(f'{arguments.layout} gives no units or no signal pin')

    with open(arguments.output, 'w') as file:
        file.write(f'# Written by scripts/pin_plan.py from {arguments.source}\n')
        file.write('# pin\tlayer\txmin_um\tymin_um\txmax_um\tymax_um\n')
        for pin in sorted(pins, key=lambda pin: pin['name']):
            if 'layer' not in pin or 'at' not in pin:
                fail(f'{pin["name"]} has no shape or no place')
            x, y = pin['at']
            x1, y1, x2, y2 = pin['box']
            box = [(x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units]
            file.write('\t'.join([pin['name'], pin['layer']] + [f'{value:.3f}' for value in box]) + '\n')
    print(f'pin plan: {len(pins)} signal pins from {arguments.layout}')


if __name__ == '__main__':
    main()
