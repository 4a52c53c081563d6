import sys

import odb

# Puts a clkbuf_16 named as the skew and ECO stages name their clock repeaters in front of the loads of a
# data net driven by a clock inverter, as run 11's skew stage did, or of the first data net by name with
# two or more flop D loads where no clock inverter drives one. The buffer is placed, not routed.
source, spoiled = sys.argv[1], sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
master = database.findMaster("sky130_fd_sc_hd__clkbuf_16")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def data_loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "D" and iterm.getInst().isCore()]


signals = [net for net in block.getNets() if net.getSigType() == "SIGNAL" and driver(net) is not None]
inverted = [net for net in signals if "__clkinv_" in driver(net).getMaster().getName() and data_loads(net)]
candidates = inverted or [net for net in signals if len(data_loads(net)) >= 2]
if not candidates:
    sys.exit("data_net_repeater: no data net with flop loads")
net = min(candidates, key=lambda net: net.getName())
loads = sorted(data_loads(net), key=lambda iterm: iterm.getInst().getName())

cell = odb.dbInst_create(block, master, "clock_repeater_spoiled")
x, y = loads[0].getInst().getLocation()
cell.setLocation(x, y)
cell.setPlacementStatus("PLACED")
cell.findITerm("A").connect(net)
output = odb.dbNet_create(block, "clock_repeater_spoiled_net")
cell.findITerm("X").connect(output)
for iterm in loads:
    iterm.disconnect()
    iterm.connect(output)

odb.write_db(database, spoiled)
print(f"data_net_repeater: {len(loads)} loads of {net.getName()} behind clock_repeater_spoiled")
