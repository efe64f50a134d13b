"""Wire capacitance of each clock net, extraction against estimate.

Usage: nets.py ESTIMATE.txt EXTRACTED.txt
Reads the report_net text that probes/clock_estimate/nets.tcl writes.
"""
import re
import statistics
import sys


def read(path):
    wires = {}
    name = None
    for line in open(path):
        found = re.match(r'Net (\S+)', line)
        if found:
            name = found.group(1).replace('\\', '')
        found = re.match(r'\s*Wire capacitance: ([\d.e+-]+?)(?:-[\d.]+)?\s*$', line)
        if found and name:
            wires[name] = float(found.group(1))
    if not wires:
        sys.exit(f'nets: no wire capacitance in {path}')
    return wires


estimate = read(sys.argv[1])
extracted = read(sys.argv[2])
common = [name for name in estimate if name in extracted and extracted[name] > 0.5]
if len(common) < 10:
    sys.exit('nets: fewer than ten clock nets in both files')
for label, chosen in (('leaf nets', lambda name: name.startswith('clknet_leaf')),
                      ('other clock nets', lambda name: not name.startswith('clknet_leaf'))):
    ratios = sorted(estimate[name] / extracted[name] for name in common if chosen(name))
    if ratios:
        print(f'nets: {label}, {len(ratios)} nets, estimated over extracted wire capacitance: '
              f'median {statistics.median(ratios):.2f}, 5% {ratios[len(ratios) // 20]:.2f}, '
              f'95% {ratios[len(ratios) * 19 // 20]:.2f}')
