"""Where the clock arrival at FF parts between estimate and extraction.

Usage: stages.py ESTIMATE.txt EXTRACTED.txt [CELL ...]
Prints the change at the input of each kind of tree cell, and for each CELL
named the change at every cell on its path from the clock port.
"""
import collections
import statistics
import sys


def read(path):
    cells = {}
    for line in open(path):
        name, master, parent, arrival, output = line.split()
        cells[name] = (master, parent, float(arrival), float(output))
    if not cells:
        sys.exit(f'stages: {path} names no tree cell')
    return cells


def kind(name, master):
    if master.startswith('ICG'):
        return 'clock gate'
    for prefix, label in (('clkbuf_leaf', 'leaf buffer'), ('clkbuf_', 'branch buffer'), ('sram_clk', 'SRAM lead'),
                          ('delaybuf', 'delay buffer'), ('clkload', 'dummy load'), ('wire', 'repeater')):
        if name.startswith(prefix):
            return label
    return 'other'


estimate = read(sys.argv[1])
extracted = read(sys.argv[2])
if set(estimate) != set(extracted):
    sys.exit('stages: the two files name different cells')
by_kind = collections.defaultdict(list)
for name, (master, parent, arrival, output) in estimate.items():
    by_kind[kind(name, master)].append(extracted[name][2] - arrival)
for label, changes in sorted(by_kind.items()):
    print(f'{label:14s} {len(changes):5d} inputs, extracted minus estimated at FF: mean {statistics.mean(changes):+.1f} ps, '
          f'from {min(changes):+.1f} to {max(changes):+.1f} ps')
for cell in sys.argv[3:]:
    path = [cell]
    while estimate[path[-1]][1] in estimate:
        path.append(estimate[path[-1]][1])
    print(f'path to {cell}:')
    for name in reversed(path):
        before, after = estimate[name][2], extracted[name][2]
        print(f'  {name:32s} input {before:6.1f} / {after:6.1f} ps, {after - before:+6.1f} ps')
