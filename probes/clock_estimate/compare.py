"""Clock arrival at each register, extraction against estimate, by leaf."""
import collections
import statistics
import sys


def read(path):
    with open(path) as handle:
        return {name.replace('\\', ''): float(time) for name, time in (line.split() for line in handle)}


estimate = read(sys.argv[1])
extracted = read(sys.argv[2])
with open(sys.argv[1] + '.leaves') as handle:
    leaf_of = dict(line.split() for line in handle)

if set(estimate) != set(extracted):
    sys.exit('compare: the two files name different registers')

change = {name: extracted[name] - estimate[name] for name in estimate}
values = sorted(change.values())
print(f'{len(values)} registers, extracted minus estimated at FF: mean {statistics.mean(values):.1f} ps, '
      f'deviation {statistics.pstdev(values):.1f} ps, from {values[0]:.1f} to {values[-1]:.1f} ps')

by_leaf = collections.defaultdict(list)
for name, value in change.items():
    by_leaf[leaf_of.get(name.rsplit('/', 1)[0], 'unknown')].append(value)
ranked = sorted((statistics.mean(values), leaf, len(values)) for leaf, values in by_leaf.items())
for mean, leaf, count in ranked[:8] + ranked[-8:]:
    print(f'{leaf:40s} {count:4d} registers {mean:7.1f} ps')

for name in sys.argv[3:]:
    print(f'{name}: estimate {estimate[name]:.1f} ps, extracted {extracted[name]:.1f} ps')
