"""Wire resistance and capacitance per um of each layer, fitted to an extraction.

Usage: fit.py DESIGN.def DESIGN.spef [LAYER_RC.tcl]
Each net's routed length per layer and vias per cut layer come from the DEF,
its total resistance and capacitance from the SPEF, and a least-squares fit
over all nets gives the values that set_layer_rc takes. Clock nets and
signal nets are fitted apart, since the clock tree's nets carry a spacing
rule. LAYER_RC.tcl, if given, receives the signal fit as set_layer_rc lines
(kOhm and fF per um, kOhm a cut), for probes/clock_estimate/stages.tcl.
"""
import collections
import re
import sys

import numpy

layers = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
segment = re.compile(r'(?:ROUTED|NEW)\s+(M\d)\s+(.*)')
via_name = re.compile(r'\)\s+(VIA(\d)(\d)\S*)')


def read_def(path):
    units = None
    nets = {}
    clocks = set()
    in_nets = False
    name = None
    for line in open(path):
        if units is None and line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        if line.startswith('NETS '):
            in_nets = True
            continue
        if line.startswith('END NETS'):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith('- '):
            name = text.split()[1].replace('\\', '')
            nets[name] = collections.Counter()
        if 'USE CLOCK' in text:
            clocks.add(name)
        found = segment.search(text)
        if not found:
            continue
        layer, rest = found.groups()
        if 'RECT' in rest:
            continue
        via = via_name.search(rest)
        if via:
            nets[name]['V' + via.group(2)] += 1
        previous = None
        for x, y in point.findall(rest):
            if previous is None:
                previous = (float(x), float(y))
                continue
            here = (previous[0] if x == '*' else float(x), previous[1] if y == '*' else float(y))
            nets[name][layer] += (abs(here[0] - previous[0]) + abs(here[1] - previous[1])) / units
            previous = here
    if units is None or not nets:
        sys.exit('layer rc: no units or no routed nets in ' + path)
    return nets, clocks


def read_spef(path):
    names = {}
    totals = {}
    net = None
    section = None
    c_scale = r_scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {'PF': 1e3, 'FF': 1.0}[unit]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                _, key, cap = line.split()
                net = names.get(key, key).replace('\\', '')
                totals[net] = [float(cap) * c_scale, 0.0]
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                section = None
            elif section == 'map' and line[:2] != '*P' and line.startswith('*') and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif section == 'map' and line.startswith('*'):
                section = None
            elif section == 'res' and line.strip():
                totals[net][1] += float(line.split()[3]) * r_scale
    if c_scale is None or r_scale is None or not totals:
        sys.exit('layer rc: no units or no nets in ' + path)
    return totals


def fit(rows, columns, target):
    matrix = numpy.array([[row[0][column] for column in columns] for row in rows])
    values = numpy.array([row[1][target] for row in rows])
    solution, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    residual = values - matrix @ solution
    return solution, numpy.sqrt(numpy.mean(residual ** 2)), numpy.mean(values)


nets, clocks = read_def(sys.argv[1])
extracted = read_spef(sys.argv[2])
lines = []
for kind, chosen in (('signal', lambda name: name not in clocks), ('clock', lambda name: name in clocks)):
    rows = [(nets[name], extracted[name]) for name in nets
            if chosen(name) and name in extracted and sum(nets[name][layer] for layer in layers) > 1.0]
    used = [layer for layer in layers if sum(row[0][layer] for row in rows) > 100.0]
    vias = [f'V{index}' for index in range(1, 7) if sum(row[0][f'V{index}'] for row in rows) > 100]
    length = {layer: sum(row[0][layer] for row in rows) for layer in used}
    capacitance, c_error, c_mean = fit(rows, used, 0)
    resistance, r_error, r_mean = fit(rows, used + vias, 1)
    print(f'layer rc: {kind} nets {len(rows)}, capacitance residual {c_error:.2f} fF (mean {c_mean:.2f}), '
          f'resistance residual {r_error:.0f} ohm (mean {r_mean:.0f})')
    for index, layer in enumerate(used):
        print(f'layer rc: {kind} {layer} {length[layer]:9.0f} um  {capacitance[index]:.4f} fF/um  '
              f'{resistance[index]:.2f} ohm/um')
    for index, via in enumerate(vias):
        print(f'layer rc: {kind} {via} {resistance[len(used) + index]:.2f} ohm a cut')
    if kind == 'signal':
        lines += [f'set_layer_rc -layer {layer} -resistance {resistance[index] / 1e3:.4e} -capacitance {capacitance[index]:.4e}'
                  for index, layer in enumerate(used) if layer != 'M1']
        lines += [f'set_layer_rc -via {via} -resistance {resistance[len(used) + index] / 1e3:.4e}' for index, via in enumerate(vias)]
if len(sys.argv) > 3:
    with open(sys.argv[3], 'w') as handle:
        handle.write('# generated by probes/layer_rc/fit.py from ' + sys.argv[2] + '\n' + '\n'.join(lines) + '\n')
