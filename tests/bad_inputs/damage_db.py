import sys

import odb


def fail(message):
    print(f"FAIL: bad inputs: {message}")
    sys.exit(1)


def find_inst(block, name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    return inst


def stack(block):
    upper = find_inst(block, "lane\\[0\\].u_buffer/u_sram/u_macro")
    lower = find_inst(block, "lane\\[1\\].u_buffer/u_sram/u_macro")
    status = lower.getPlacementStatus()
    lower.setPlacementStatus("PLACED")
    x, y = lower.getLocation()
    lower.setLocation(x, y + upper.getBBox().yMin() - lower.getBBox().yMax())
    lower.setPlacementStatus(status)
    if lower.getBBox().yMax() != upper.getBBox().yMin():
        fail("lane[1] could not be moved against lane[0]")


def port(block):
    port = block.findBTerm("noc_tx_valid")
    if port is None or not port.getBPins() or not port.getBPins()[0].getBoxes():
        fail("no placed port noc_tx_valid")
    pin = port.getBPins()[0]
    box = pin.getBoxes()[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    die = block.getDieArea()
    y = (die.yMin() + die.yMax()) // 2
    odb.dbBox.destroy(box)
    odb.dbBox_create(pin, layer, die.xMin(), y, die.xMin() + height, y + width)
    if pin.getBBox().xMin() != die.xMin():
        fail("noc_tx_valid could not be moved to the west edge")


if len(sys.argv) != 4 or sys.argv[1] not in ("stack", "port"):
    fail("usage: damage_db.py stack|port IN.odb OUT.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[2])
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{sys.argv[2]} holds no design")
{"stack": stack, "port": port}[sys.argv[1]](db.getChip().getBlock())
odb.write_db(db, sys.argv[3])
