#!/usr/bin/env python3
"""IR drop map of BITONTO-ITC at 1.25 times the load, from sign-off's voltage files.

usage: python3 tests/ir_map.py IR_DIR SUPPLY_V OUT.png

IR_DIR holds the VDD.voltage.csv and VSS.voltage.csv that the ir check of
``signoff run`` writes. The static drop is linear in the load, so the drop of
each node is scaled by 1.25. A node's drop is its distance from its rail's
ideal voltage: SUPPLY_V minus the node's voltage for VDD, the node's voltage
for VSS. The picture has the VDD map on the left, the VSS map on the right, north
up, each 2 um tile coloured by the worst drop of the nodes in it, from blue (no
drop) to red (the 3% bar of the specification), and white where the drop is
above the bar. The script prints the worst scaled drop of each rail and one
PASS or FAIL line: FAIL when a rail's scaled drop is over 3% of the supply,
when a file is missing, empty or has a line it cannot read.
"""

import csv
import struct
import sys
import zlib
from pathlib import Path

SCALE = 1.25
BAR_PCT = 3.0
TILE_UM = 2.0
RAILS = ("VDD", "VSS")


class MapError(Exception):
    pass


def column(header, names):
    """Index of the first header cell that matches one of names."""
    cells = [cell.strip().lower() for cell in header]
    for name in names:
        if name in cells:
            return cells.index(name)
    raise MapError(f"no column among {names} in header {header}")


def read_nodes(path):
    """(x_um, y_um, volts) of every row of a voltage file."""
    if not path.is_file():
        raise MapError(f"{path}: missing")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        raise MapError(f"{path}: no data rows")
    header = rows[0]
    ix = column(header, ("x", "x_um", "x location", "x (um)"))
    iy = column(header, ("y", "y_um", "y location", "y (um)"))
    iv = column(header, ("voltage", "v", "voltage (v)", "volts"))
    nodes = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            nodes.append((float(row[ix]), float(row[iy]), float(row[iv])))
        except (IndexError, ValueError) as error:
            raise MapError(f"{path}:{number}: cannot read {row!r}: {error}")
    if not nodes:
        raise MapError(f"{path}: no nodes")
    return nodes


def drops(rail, nodes, supply):
    """(x, y, scaled drop in % of the supply) of each node."""
    if rail == "VDD":
        return [(x, y, SCALE * (supply - v) / supply * 100.0) for x, y, v in nodes]
    return [(x, y, SCALE * v / supply * 100.0) for x, y, v in nodes]


def colour(pct):
    if pct > BAR_PCT:
        return (255, 255, 255)
    t = max(0.0, pct / BAR_PCT)
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (220, 0, 0)]
    position = t * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    f = position - low
    a, b = stops[low], stops[low + 1]
    return tuple(int(a[k] + (b[k] - a[k]) * f) for k in range(3))


def grid(points, width_um, height_um):
    columns = int(width_um / TILE_UM) + 1
    rows = int(height_um / TILE_UM) + 1
    tiles = [[None] * columns for _ in range(rows)]
    for x, y, pct in points:
        c = min(max(int(x / TILE_UM), 0), columns - 1)
        r = min(max(int(y / TILE_UM), 0), rows - 1)
        if tiles[r][c] is None or pct > tiles[r][c]:
            tiles[r][c] = pct
    return tiles


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for p in line for v in p) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    path.write_bytes(png)


def main(argv):
    if len(argv) != 4:
        print(__doc__.split("\n\n")[1])
        print("FAIL ir_map: wrong arguments")
        return 1
    ir_dir, out = Path(argv[1]), Path(argv[3])
    try:
        try:
            supply = float(argv[2])
        except ValueError:
            raise MapError(f"supply {argv[2]!r} is not a number")
        if supply <= 0.0:
            raise MapError(f"supply {supply} V is not positive")
        nodes = {rail: read_nodes(ir_dir / f"{rail}.voltage.csv") for rail in RAILS}
        maps = {rail: drops(rail, nodes[rail], supply) for rail in RAILS}
    except MapError as error:
        print(f"FAIL ir_map: {error}")
        return 1

    width_um = max(x for points in maps.values() for x, _, _ in points)
    height_um = max(y for points in maps.values() for _, y, _ in points)
    scale = 2  # pixels a tile
    gap = 8
    panels = []
    worst = {}
    for rail in RAILS:
        tiles = grid(maps[rail], width_um, height_um)
        worst[rail] = max(pct for _, _, pct in maps[rail])
        panel = []
        for row in reversed(tiles):  # north up
            line = []
            for pct in row:
                line.extend([(40, 40, 40) if pct is None else colour(pct)] * scale)
            panel.extend([line] * scale)
        panels.append(panel)
    rows = max(len(p) for p in panels)
    bar = [[colour(BAR_PCT * (rows - 1 - r) / (rows - 1))] * 12 for r in range(rows)]
    pixels = []
    for r in range(rows):
        line = []
        for panel in panels:
            line.extend(panel[r] if r < len(panel) else [(0, 0, 0)] * len(panel[0]))
            line.extend([(0, 0, 0)] * gap)
        line.extend(bar[r])
        pixels.append(line)
    out.parent.mkdir(parents=True, exist_ok=True)
    write_png(out, pixels)

    for rail in RAILS:
        print(f"{rail}: {len(maps[rail])} nodes, worst drop at {SCALE} x load {worst[rail]:.3f}% of {supply:.3f} V")
    failed = [rail for rail in RAILS if worst[rail] > BAR_PCT]
    summary = ", ".join(f"{rail} {worst[rail]:.3f}%" for rail in RAILS)
    if failed:
        print(f"FAIL ir_map: {summary} at {SCALE} x load, bar {BAR_PCT}% ({out})")
        return 1
    print(f"PASS ir_map: {summary} at {SCALE} x load, bar {BAR_PCT}% ({out})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
