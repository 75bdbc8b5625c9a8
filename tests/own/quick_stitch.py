"""Rough scan chains on a copy of a placed database, to try the shift simulation on.

openroad -python -exit tests/own/quick_stitch.py PLACED.odb STITCHED.odb
"""
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
latch_master = database.findMaster("sky130_fd_sc_hd__dlxtn_1")
buffer_master = database.findMaster("sky130_fd_sc_hd__buf_2")


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet_create(block, f"{inst.getName()}_{pin.lower()}_scan"))
    return iterm.getNet()


def place_beside(inst, anchor):
    x, y = anchor.getLocation()
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# flops grouped by the net on their clock pin, each group from west to east
flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
flops.sort(key=lambda inst: (inst.findITerm("CLK").getNet().getName(), inst.getLocation()))
chains = 8
size = -(-len(flops) // chains)
latches = 0
for chain in range(chains):
    members = flops[chain * size:(chain + 1) * size]
    members[0].findITerm("SCD").connect(block.findBTerm(f"scan_in[{chain}]").getNet())
    for previous, current in zip(members, members[1:]):
        data = output_net(previous, "Q")
        clock = previous.findITerm("CLK").getNet()
        if clock != current.findITerm("CLK").getNet():
            latch = odb.dbInst_create(block, latch_master, f"scan_lockup_{chain}_{latches}")
            place_beside(latch, previous)
            latch.findITerm("D").connect(data)
            latch.findITerm("GATE_N").connect(clock)
            data = output_net(latch, "Q")
            latches += 1
        current.findITerm("SCD").connect(data)

    # scan_out was tied low until now
    port_net = block.findBTerm(f"scan_out[{chain}]").getNet()
    for iterm in list(port_net.getITerms()):
        iterm.disconnect()
    driver = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{chain}")
    place_beside(driver, members[-1])
    driver.findITerm("A").connect(output_net(members[-1], "Q"))
    driver.findITerm("X").connect(port_net)

odb.write_db(database, target)
print(f"{len(flops)} scan flops in {chains} chains of up to {size}, {latches} lockup latches, written to {target}")
