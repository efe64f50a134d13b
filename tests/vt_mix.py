#!/usr/bin/env python3
"""Share of SLVT, LVT and RVT cells in a netlist or an OpenROAD database.

    python3 tests/vt_mix.py NETLIST.v|DESIGN.odb
"""

import os
import re
import shutil
import sys

SLVT_LIMIT_PCT = 35.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+(\\\S+|\w+)\s*\(")


def fail(message):
    print(f"FAIL: vt mix: {message}")
    sys.exit(1)


def netlist_cells(path):
    masters = []
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found:
                masters.append((found.group(1), found.group(2)))
    return masters


def database_cells(path):
    try:
        import odb
    except ImportError:
        # odb loads only inside OpenROAD's own Python
        if os.environ.get("VT_MIX_IN_OPENROAD") or shutil.which("openroad") is None:
            fail("openroad not found, which is needed to read a database")
        os.environ["VT_MIX_IN_OPENROAD"] = "1"
        sys.stdout.flush()
        os.execvp("openroad", ["openroad", "-no_init", "-threads", "4", "-exit", "-python", __file__, path])
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    masters = []
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        found = re.match(r"^(\w+)_ASAP7_75t_(\w+)$", master.getName())
        if found:
            masters.append((found.group(1), found.group(2)))
    return masters


def main():
    if len(sys.argv) != 2:
        fail("usage: tests/vt_mix.py NETLIST.v|DESIGN.odb")
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"{path} not found")
    if path.endswith(".odb"):
        masters = database_cells(path)
    elif path.endswith((".v", ".sv")):
        masters = netlist_cells(path)
    else:
        fail(f"{path} is neither a netlist (.v) nor a database (.odb)")

    counts = {}
    for cell, flavour in masters:
        if not PHYSICAL.match(cell):
            name = FLAVOURS.get(flavour, flavour)
            counts[name] = counts.get(name, 0) + 1
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells found in {path}")

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for name in list(FLAVOURS.values()) + sorted(set(counts) - set(FLAVOURS.values())):
        print(f"{name:8} {counts.get(name, 0):8d} {100 * counts.get(name, 0) / total:6.1f}%")
    print(f"{'total':8} {total:8d}")

    share = 100 * counts.get("SLVT", 0) / total
    if share > SLVT_LIMIT_PCT:
        fail(f"SLVT is {share:.1f}% of {total} cells, above {SLVT_LIMIT_PCT:.0f}%")
    print(f"PASS: vt mix: SLVT is {share:.1f}% of {total} cells, at most {SLVT_LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
