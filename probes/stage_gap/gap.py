"""Gap between an estimate's and sign-off's endpoint slacks, per check.

Usage: gap.py ESTIMATE.txt SIGNOFF.txt [WINDOW_PS]
Endpoints within WINDOW_PS (default 30) of sign-off's worst slack of a check
are compared, since the margins serve only the endpoints near the edge. The
gap is then given by kind of endpoint (SRAM input, register data or scan
input) over every endpoint whose estimated slack lies below 30 ps, which are
the endpoints that a repair with such a margin works on.
"""
import collections
import re
import statistics
import sys


def read(path):
    slacks = {}
    for line in open(path):
        kind, endpoint, slack = line.split()
        slacks[(kind, endpoint)] = float(slack)
    if not slacks:
        sys.exit(f"gap: {path} holds no slack")
    return slacks


def endpoint_kind(endpoint):
    if re.search(r'/u_macro/[a-z_]+(\[\d+\])?$', endpoint):
        return 'SRAM input'
    if '/' not in endpoint:
        return 'output port'
    return 'register ' + endpoint.rsplit('/', 1)[1]


def spread(gaps):
    gaps = sorted(gaps)
    quantile = lambda q: gaps[min(len(gaps) - 1, int(q * len(gaps)))]
    return (f"median {statistics.median(gaps):+.1f}, 5% {quantile(0.05):+.1f}, "
            f"95% {quantile(0.95):+.1f}, max {gaps[-1]:+.1f} ps")


estimate = read(sys.argv[1])
signoff = read(sys.argv[2])
window = float(sys.argv[3]) if len(sys.argv) > 3 else 30.0
for kind in ("setup", "hold"):
    judged = {e: s for (k, e), s in signoff.items() if k == kind}
    if not judged:
        sys.exit(f"gap: no {kind} endpoints in {sys.argv[2]}")
    worst = min(judged.values())
    gaps = [estimate[(kind, e)] - s for e, s in judged.items() if s <= worst + window and (kind, e) in estimate]
    if len(gaps) < 10:
        sys.exit(f"gap: only {len(gaps)} {kind} endpoints in both files")
    print(f"gap {kind}: {len(gaps)} endpoints within {window:.0f} ps of sign-off's worst {worst:+.1f} ps; "
          f"estimate minus sign-off {spread(gaps)}")
    by_kind = collections.defaultdict(list)
    for (k, e), s in estimate.items():
        if k == kind and s < 30.0 and e in judged:
            by_kind[endpoint_kind(e)].append(s - judged[e])
    for name, values in sorted(by_kind.items(), key=lambda item: -len(item[1])):
        if len(values) >= 10:
            print(f"gap {kind}: {name}, {len(values)} endpoints below 30 ps on the estimate, {spread(values)}")
