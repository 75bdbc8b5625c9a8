"""A scan database whose reset synchronizers lose their scan bypass (design review finding R6)."""
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

tie = odb.dbInst_create(block, database.findMaster("sky130_fd_sc_hd__conb_1"), "bypass_tie")
low = odb.dbNet_create(block, "bypass_off")
tie.findITerm("LO").connect(low)

bypasses = [inst for inst in block.getInsts() if inst.getName().endswith(".u_bypass")]
if not bypasses:
    sys.exit(f"{source}: no reset synchronizer bypass found")
for inst in bypasses:
    select = inst.findITerm("S")
    select.disconnect()
    select.connect(low)

odb.write_db(database, target)
print(f"wrote {target} with the bypass of {len(bypasses)} reset synchronizers tied off")
