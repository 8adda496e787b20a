#!/usr/bin/env python3
# ============================================================================
# single_paths.py : sources reach one register's data pin by one path
# ============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
OUTPUTS = {'Y', 'X', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        kind, name, pins = match.groups()
        connections = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(pins)}
        cells[name] = (kind, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS or pin.startswith(('A_DOUT', 'B_DOUT')):
                driver[net] = name
            else:
                loads[net].append(name)
    return cells, driver, loads


def is_register(kind):
    return kind.startswith(('sg13g2_df', 'sg13g2_sdf', 'sg13g2_dl', 'RM_'))


def main():
    parser = argparse.ArgumentParser(description='Paths from source registers to a data pin')
    parser.add_argument('netlist')
    parser.add_argument('--target', required=True, help='pattern of the target register')
    parser.add_argument('--sources', required=True, help='pattern of the source registers')
    args = parser.parse_args()

    cells, driver, loads = read_netlist(args.netlist)
    targets = [name for name, (kind, _) in cells.items() if is_register(kind) and re.search(args.target, name)]
    sources = [name for name, (kind, _) in cells.items() if is_register(kind) and re.search(args.sources, name)]
    if len(targets) != 1:
        print(f'single_paths: FAIL, {len(targets)} registers match {args.target}, not one')
        return 1
    if not sources:
        print(f'single_paths: FAIL, no register matches {args.sources}')
        return 1

    target = targets[0]
    endpoint = cells[target][1].get('D')
    if endpoint is None:
        print(f'single_paths: FAIL, {target} has no D pin')
        return 1

    # Gates between registers before the data pin
    cone = set()
    pending = [endpoint]
    while pending:
        net = pending.pop()
        name = driver.get(net)
        if name is None or name in cone or is_register(cells[name][0]):
            continue
        cone.add(name)
        pending.extend(n for p, n in cells[name][1].items() if p not in OUTPUTS)

    # Paths from each net to the data pin. A source with one path cannot pulse
    # the pin while the other inputs of the gates on it choose it off.
    paths = {endpoint: 1}

    def count(net):
        if net not in paths:
            paths[net] = 0
            total = 0
            for name in loads.get(net, []):
                if name in cone:
                    outputs = [n for p, n in cells[name][1].items() if p in OUTPUTS]
                    total += sum(count(n) for n in outputs)
            paths[net] = total
        return paths[net]

    sys.setrecursionlimit(100000)
    tally = collections.Counter()
    failures = 0
    for name in sorted(sources):
        found = count(cells[name][1].get('Q', ''))
        tally[found] += 1
        if found != 1:
            print(f'single_paths: {name} reaches {target} by {found} paths')
            failures += 1

    print(f'single_paths: {len(sources)} sources, {len(cone)} gates before {target}; '
          + ', '.join(f'{n} with {p} path{"s" if p != 1 else ""}' for p, n in sorted(tally.items())))
    if failures:
        print(f'single_paths: FAIL, {failures} sources do not reach the data pin by exactly one path')
        return 1
    print('single_paths: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
