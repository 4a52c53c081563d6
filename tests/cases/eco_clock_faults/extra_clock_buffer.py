import sys

import odb

# Puts a clkbuf_16 in front of half the loads of the first leaf clock net by name, as the ECO
# stage's repeaters do. The new net is left typed SIGNAL, so only a trace from the clock ports finds it.
source, spoiled = sys.argv[1], sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
master = database.findMaster("sky130_fd_sc_hd__clkbuf_16")


def flop_loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK" and iterm.getInst().isCore()]


leaves = [net for net in block.getNets() if net.getSigType() == "CLOCK" and len(flop_loads(net)) >= 2]
net = min(leaves, key=lambda net: net.getName())
loads = sorted(flop_loads(net), key=lambda iterm: iterm.getInst().getName())
moved = loads[:len(loads) // 2]

# BUFFER BESIDE THE FIRST LOAD
cell = odb.dbInst_create(block, master, "spoiled_clock_buffer")
x, y = moved[0].getInst().getLocation()
cell.setLocation(x, y)
cell.setPlacementStatus("PLACED")
cell.findITerm("A").connect(net)
output = odb.dbNet_create(block, "spoiled_clock_net")
cell.findITerm("X").connect(output)
for iterm in moved:
    iterm.disconnect()
    iterm.connect(output)

odb.write_db(database, spoiled)
print(f"extra_clock_buffer: {len(moved)} of {len(loads)} loads of {net.getName()} behind spoiled_clock_buffer")
