"""Writes a copy of a placed database with two floorplan faults, for the floorplan check to find:
u_taps turned to R180 and hsel moved from the south edge to the north edge."""
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

taps = next(inst for inst in block.getInsts() if inst.getName().startswith("u_taps.") and inst.getMaster().isBlock())
box = taps.getBBox()
x, y = box.xMin(), box.yMin()
taps.setPlacementStatus("PLACED")
taps.setOrient("R180")
taps.setLocation(x, y)
taps.setPlacementStatus("FIRM")

die = block.getDieArea()
port = block.findBTerm("hsel")
for pin in list(port.getBPins()):
    shape = pin.getBoxes()[0]
    layer, width, height = shape.getTechLayer(), shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()
    odb.dbBPin.destroy(pin)
moved = odb.dbBPin.create(port)
middle = (die.xMin() + die.xMax()) // 2
odb.dbBox.create(moved, layer, middle, die.yMax() - height, middle + width, die.yMax())
moved.setPlacementStatus("FIRM")

odb.write_db(database, target)
print(f"wrote {target} with u_taps in R180 and hsel on the north edge")
