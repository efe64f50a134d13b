"""Outline, core, pin groups and bump sites of a database, for the integration notes.

Run under OpenROAD's Python:
    openroad -python probes/integration/pins.py DB.odb flow/bump_map.csv
"""

import csv
import re
import sys

import odb

GROUPS = (
    ("noc_tx", re.compile(r"^noc_tx_")),
    ("fault", re.compile(r"^fault_")),
    ("noc_rx", re.compile(r"^noc_rx_")),
    ("scan pairs", re.compile(r"^scan_(in|out)\[")),
    ("west controls", re.compile(r"^(clk|rst_n|scan_mode|scan_en|mbist_\w+)$")),
)


def fail(message):
    print(f"FAIL: pins: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: openroad -python probes/integration/pins.py DB.odb BUMP_MAP.csv")

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    fail(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


die = block.getDieArea()
core = block.getCoreArea()
width, height = um(die.xMax() - die.xMin()), um(die.yMax() - die.yMin())
print(f"outline: die {width:.3f} x {height:.3f} um, {width * height:,.0f} um2")
print(f"outline: core {um(core.dx()):.3f} x {um(core.dy()):.3f} um at ({um(core.xMin()):.3f}, {um(core.yMin()):.3f})")

# positions as the notes give them: west edge of a south pin, south edge of a west pin
found = {name: [] for name, _ in GROUPS}
left = []
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    pins = port.getBPins()
    if not pins:
        fail(f"{port.getName()} has no pin")
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    if box.yMin() == die.yMin():
        edge, position = "south", um(box.xMin())
    elif box.xMin() == die.xMin():
        edge, position = "west", um(box.yMin())
    else:
        fail(f"{port.getName()} is on neither the south nor the west edge")
    group = next((name for name, pattern in GROUPS if pattern.search(port.getName())), None)
    if group is None:
        left.append(port.getName())
        continue
    found[group].append((position, edge, layer, um(box.dx()), um(box.dy())))
if left:
    fail(f"ports in no group: {' '.join(left)}")

for name, pins in found.items():
    if not pins:
        fail(f"no pin in group {name}")
    edges = sorted({(edge, layer) for _, edge, layer, _, _ in pins})
    sizes = sorted({(round(w, 3), round(h, 3)) for _, _, _, w, h in pins})
    positions = sorted(position for position, _, _, _, _ in pins)
    print(f"pins: {name} {len(pins)} on {edges}, {positions[0]:.2f} to {positions[-1]:.2f} um, sizes {sizes}")

# bump sites of the committed map
with open(sys.argv[2]) as handle:
    rows = [row for row in csv.reader(line for line in handle if not line.startswith("#")) if row]
if len(rows) < 2:
    fail(f"{sys.argv[2]} holds no bump site")
header, rows = rows[0], rows[1:]
if "net" not in header:
    fail(f"{sys.argv[2]} has no net column")
nets = [row[header.index("net")] for row in rows]
print(f"bumps: {len(nets)} sites, VDD {nets.count('VDD')}, VSS {nets.count('VSS')}")
