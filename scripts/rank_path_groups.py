#!/usr/bin/env python3
"""Rank the setup path groups of a sign-off timing run by the gain each needs
at a new clock period.

A group is the pair of start and end register names with every index
replaced by '*'. The table lists each group's worst slack, the slack it would
have at the new period, and the gain it needs to reach the aimed margin.
"""
import argparse
import re
import sys


def group_name(pin):
    name = re.sub(r'/[A-Z0-9]+$', '', pin)
    name = re.sub(r'\$_\w+$', '', name)
    return re.sub(r'\[\d+\]', '[*]', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('facts', help='sta.tsv of a sign-off timing run (func mode, slow corner)')
    parser.add_argument('--period', type=float, required=True, help='period of that run, ps')
    parser.add_argument('--new-period', type=float, required=True, help='period to rank for, ps')
    parser.add_argument('--aim', type=float, default=20.0, help='aimed setup margin, ps')
    parser.add_argument('--count', type=int, default=25, help='groups to list')
    args = parser.parse_args()

    groups = {}
    rows = 0
    with open(args.facts) as facts:
        for line in facts:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1:3] != ['max', 'setup']:
                continue
            if len(fields) < 7:
                sys.exit(f'unparsed slack line: {line.strip()}')
            slack = float(fields[4]) * 1000.0
            key = (group_name(fields[6]), group_name(fields[5]))
            worst, count = groups.get(key, (None, 0))
            groups[key] = (slack if worst is None else min(worst, slack), count + 1)
            rows += 1
    if not rows:
        sys.exit(f'no setup slacks in {args.facts}')

    loss = args.period - args.new_period
    print(f'{rows} setup endpoints in {len(groups)} groups; the period falls by {loss:.1f} ps, aim +{args.aim:.0f} ps')
    print(f'{"rank":>4} {"slack":>8} {"at new":>8} {"gain":>7} {"ends":>6}  start -> end')
    ranked = sorted(groups.items(), key=lambda item: item[1][0])
    for rank, ((start, end), (worst, count)) in enumerate(ranked[:args.count], 1):
        new = worst - loss
        gain = max(0.0, args.aim - new)
        print(f'{rank:>4} {worst:8.1f} {new:8.1f} {gain:7.1f} {count:6d}  {start} -> {end}')


if __name__ == '__main__':
    main()
