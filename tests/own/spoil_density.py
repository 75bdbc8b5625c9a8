"""A placed database with one 50 um bin of the core packed with spare buffers."""
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# the bin around the middle of the first row, filled to 90% of its row area
master = database.findMaster("sky130_fd_sc_hd__buf_16")
row = block.getRows()[len(block.getRows()) // 2]
box = row.getBBox()
x0 = box.xMin() + (box.dx() // 2) // (50 * micron) * 50 * micron
count = 0
for line in range(int(50 * micron // box.dy())):
    y = box.yMin() + line * box.dy()
    x = x0
    while x + master.getWidth() <= x0 + 45 * micron:
        inst = odb.dbInst_create(block, master, f"spare_buffer_{count}")
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        x += master.getWidth()
        count += 1

odb.write_db(database, target)
print(f"wrote {target} with {count} extra buf_16 in one bin")
