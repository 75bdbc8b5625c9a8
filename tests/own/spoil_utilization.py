"""A floorplan database with two points more utilization, in spare buffers."""
import math
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

master = database.findMaster("sky130_fd_sc_hd__buf_16")
core = block.getCoreArea()
count = math.ceil(0.02 * core.dx() * core.dy() / (master.getWidth() * master.getHeight()))
for index in range(count):
    odb.dbInst_create(block, master, f"spare_buffer_{index}")

odb.write_db(database, target)
print(f"wrote {target} with {count} extra buf_16")
