#!/usr/bin/env python3
"""Worst endpoints of the ECO against the release's, from two reports of flow/eco/paths.tcl"""

import argparse
import re
import sys

ENDPOINT = re.compile(r'^(\S+) \([^)]*\)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d) \((MET|VIOLATED)\)$')


def endpoints(path):
    """Slack of each endpoint in the end-format part of the report"""
    slacks = {}
    for line in open(path):
        match = ENDPOINT.match(line.strip())
        if match:
            slacks.setdefault(match.group(1), float(match.group(4)))
    if not slacks:
        raise ValueError(f'{path}: no endpoints read')
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help='report prefix of the release')
    parser.add_argument('--eco', required=True, help='report prefix of the ECO')
    parser.add_argument('--rows', type=int, default=15)
    args = parser.parse_args()

    for check, corner in (('setup', 'slow'), ('hold', 'fast')):
        release = endpoints(f'{args.release}.{check}')
        eco = endpoints(f'{args.eco}.{check}')
        print(f'{check} at the {corner} corner: worst {min(release.values()):.1f} ps in the release, '
              f'{min(eco.values()):.1f} ps after the ECO')
        print(f'  {"endpoint":60s} {"release":>8s} {"ECO":>8s}')
        worst = sorted(set(release) | set(eco), key=lambda name: min(release.get(name, 1e9), eco.get(name, 1e9)))
        for name in worst[:args.rows]:
            cells = [f'{table[name]:8.1f}' if name in table else f'{"> " + format(max(table.values()), ".1f"):>8s}'
                     for table in (release, eco)]
            print(f'  {name:60s} {cells[0]} {cells[1]}')
        print()
    return 0


if __name__ == '__main__':
    sys.exit(main())
