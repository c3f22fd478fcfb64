#!/usr/bin/env python3

import argparse
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;')
NET = re.compile(r'^\s*-\s+(\S+)')
PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def fail(message):
    print(f'FAIL spare map: {message}')
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f'{path} can\'t be read: {error}')

    units = None
    cells = {}
    connections = {}
    section = None
    net = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS' and len(words) >= 4:
            units = int(words[3])
        elif words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS') and len(words) == 3:
            section = words[0]
        elif words[0] == 'END' and len(words) == 2 and words[1] == section:
            section = None
        elif section == 'COMPONENTS' and words[0] == '-':
            match = COMPONENT.match(line)
            if match and match.group(1).startswith('spare_'):
                name, master, status, x, y, orient = match.groups()
                cells[name] = (master, status, int(x), int(y), orient)
            elif not match and words[1].startswith('spare_'):
                fail(f'{path}: unparsed component line: {line.strip()}')
        elif section == 'NETS':
            if words[0] == '-':
                net = NET.match(line).group(1)
            for inst, pin in PIN.findall(line):
                if inst.startswith('spare_'):
                    connections.setdefault(inst, []).append(f'{pin}={net}')
    if units is None:
        fail(f'{path} gives no database units')
    return units, cells, connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', nargs=2, action='append', metavar=('NAME', 'DEF'), required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    rows = []
    for level, path in arguments.level:
        units, cells, connections = read_def(path)
        if not cells:
            fail(f'{path} holds no spare cell')
        for name in sorted(cells, key=lambda text: [int(part) if part.isdigit() else part
                                                      for part in re.split(r'(\d+)', text)]):
            master, status, x, y, orient = cells[name]
            if status != 'FIXED':
                fail(f'{level} {name} is {status}, not FIXED')
            pins = ' '.join(sorted(connections.get(name, [])))
            rows.append(f'{level}\t{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{orient}\t{pins}')
        counted = sum(1 for name in cells if not cells[name][0].startswith('TIE'))
        print(f'spare map {level}: {counted} spare cells and {len(cells) - counted} tie cells')

    with open(arguments.output, 'w') as file:
        file.write('level\tinstance\tmaster\tx_um\ty_um\torientation\tpins\n')
        file.write('\n'.join(rows) + '\n')


if __name__ == '__main__':
    main()
