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
    parser.add_argument('--clusters', required=True)
    arguments = parser.parse_args()

    rows = []
    cluster_rows = []
    for level, path in arguments.level:
        units, cells, connections = read_def(path)
        if not cells:
            fail(f'{path} holds no spare cell')
        ties = {pin.split('=', 1)[1] for name in cells if cells[name][0].startswith('TIE')
                for pin in connections.get(name, [])}
        clusters = {}
        for name in sorted(cells, key=natural):
            master, status, x, y, orient = cells[name]
            if status != 'FIXED':
                fail(f'{level} {name} is {status}, not FIXED')
            pins = ' '.join(sorted(connections.get(name, [])))
            if master.startswith('TIE'):
                state = 'tie'
            else:
                state = 'used' if in_use(master, connections.get(name, []), ties) else 'free'
                match = re.match(r'spare_(\d+)_(\w+)$', name)
                if not match:
                    fail(f'{level} {name} is not named spare_CLUSTER_KIND')
                clusters.setdefault(int(match.group(1)), {'free': [], 'used': []})[state].append(match.group(2))
            rows.append(f'{level}\t{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{orient}\t{state}\t{pins}')
        for cluster in sorted(clusters):
            free = ' '.join(clusters[cluster]['free']) or '-'
            used = ' '.join(clusters[cluster]['used']) or '-'
            cluster_rows.append(f'{level}\t{cluster}\t{len(clusters[cluster]["free"])}\t{free}\t{used}')
        counted = sum(1 for name in cells if not cells[name][0].startswith('TIE'))
        used = sum(len(entry['used']) for entry in clusters.values())
        print(f'spare map {level}: {counted} spare cells, {used} in use, and {len(cells) - counted} tie cells')

    with open(arguments.output, 'w') as file:
        file.write('level\tinstance\tmaster\tx_um\ty_um\torientation\tstate\tpins\n')
        file.write('\n'.join(rows) + '\n')
    with open(arguments.clusters, 'w') as file:
        file.write('level\tcluster\tfree_cells\tfree\tused\n')
        file.write('\n'.join(cluster_rows) + '\n')


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


# A gate is in use once an input leaves the tie cells' nets or its output drives a net. A flop is clocked and
# chained from the start, so only its data input counts.
def in_use(master, pins, ties):
    for pin in pins:
        name, net = pin.split('=', 1)
        if master.startswith('SDF'):
            if name == 'D' and net not in ties:
                return True
        elif name in ('Y', 'QN', 'Q') or net not in ties:
            return True
    return False


if __name__ == '__main__':
    main()
