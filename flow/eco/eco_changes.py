#!/usr/bin/env python3
"""Size of a layout change: cells added, removed, moved and resized, and nets rerouted, between two DEFs"""

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*)$')
PLACEMENT = re.compile(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def sections(path):
    """Statements of the COMPONENTS, NETS and SPECIALNETS sections, each joined on one line"""
    result = {'COMPONENTS': [], 'NETS': [], 'SPECIALNETS': []}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if current is None and words[0] in result:
                current = words[0]
                continue
            if current is not None and words[0] == 'END' and len(words) > 1 and words[1] == current:
                current = None
                continue
            if current is None:
                continue
            statement.append(stripped)
            if stripped.endswith(';'):
                result[current].append(' '.join(statement))
                statement = []
    return result


def components(statements, skip):
    cells = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise ValueError(f'unparsed component: {statement[:80]}')
        name, master, rest = match.groups()
        if skip.match(master):
            continue
        placement = PLACEMENT.search(rest)
        cells[name] = (master, placement.groups() if placement else None)
    return cells


def nets(statements):
    result = {}
    for statement in statements:
        body = statement.lstrip('- ').rstrip(' ;')
        name = body.split()[0]
        head, _, wiring = body.partition('+ ROUTED')
        pins = frozenset(PIN.findall(head[len(name):]))
        result[name] = (pins, wiring.strip())
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='DEF of the start')
    parser.add_argument('final', help='DEF after the change')
    parser.add_argument('--skip', default=r'^FILLER', help='masters left out on both sides (fill)')
    parser.add_argument('--report', required=True)
    parser.add_argument('--added-list', help='file for the names of the added cells')
    args = parser.parse_args()
    skip = re.compile(args.skip)

    start = sections(args.start)
    final = sections(args.final)
    if not start['COMPONENTS'] or not final['COMPONENTS'] or not start['NETS'] or not final['NETS']:
        print('FAIL: a DEF without components or nets')
        return 1
    start_cells = components(start['COMPONENTS'], skip)
    final_cells = components(final['COMPONENTS'], skip)
    start_nets = nets(start['NETS'])
    final_nets = nets(final['NETS'])

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    kept = [name for name in start_cells if name in final_cells]
    moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)
    rewired = sorted(name for name in final_nets if name in start_nets
                     and start_nets[name][1] != final_nets[name][1])
    repinned = sorted(name for name in final_nets if name in start_nets
                      and start_nets[name][0] != final_nets[name][0])
    special_same = start['SPECIALNETS'] == final['SPECIALNETS']

    lines = [f'start {args.start}', f'final {args.final}', f'fill left out: masters matching {args.skip}', '',
             f'cells_added {len(added)}', f'cells_removed {len(removed)}', f'cells_moved {len(moved)}',
             f'cells_resized {len(resized)}',
             f'nets_rerouted {len(rewired) + len(new_nets)} ({len(rewired)} nets of the start with other wires, '
             f'{len(new_nets)} new nets)',
             f'nets_removed {len(gone_nets)}', f'nets_with_other_pins {len(repinned)}',
             f'special_nets {"unchanged" if special_same else "changed"}', '']
    lines.append('Added by master')
    for master, count in sorted(Counter(final_cells[name][0] for name in added).items()):
        lines.append(f'  {count} {master}')
    lines.append('Removed by master')
    for master, count in sorted(Counter(start_cells[name][0] for name in removed).items()):
        lines.append(f'  {count} {master}')
    lines.append('')
    lines += [f'added {name} {final_cells[name][0]}' for name in added]
    lines += [f'removed {name} {start_cells[name][0]}' for name in removed]
    lines += [f'moved {name} {start_cells[name][1]} -> {final_cells[name][1]}' for name in moved]
    lines += [f'resized {name} {start_cells[name][0]} -> {final_cells[name][0]}' for name in resized]
    lines += [f'rerouted {name}' for name in rewired]
    lines += [f'new net {name}' for name in new_nets]
    open(args.report, 'w').write('\n'.join(lines) + '\n')
    if args.added_list:
        open(args.added_list, 'w').write(''.join(f'{name}\n' for name in added))
    print('\n'.join(lines[4:13]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
