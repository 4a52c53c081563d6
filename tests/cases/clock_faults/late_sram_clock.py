import sys

import odb

# Puts twelve clock delay buffers in front of clk0 of the first SRAM by name, about 10 ns at ss. Spread
# over the 16 SRAM clock pins that moves their mean by about 0.6 ns, so it fails from any passing start.
source, spoiled = sys.argv[1], sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
master = database.findMaster("sky130_fd_sc_hd__clkdlybuf4s50_1")

macro = min((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
pin = macro.findITerm("clk0")
net = pin.getNet()
pin.disconnect()

# CHAIN BESIDE THE PIN
# The cells are stacked outward from the macro edge nearest the pin.
pin_box = pin.getBBox()
macro_box = macro.getBBox()
x = (pin_box.xMin() + pin_box.xMax()) // 2
below = pin_box.yMin() - macro_box.yMin() < macro_box.yMax() - pin_box.yMax()
for index in range(12):
    cell = odb.dbInst_create(block, master, f"late_clock_{index}")
    y = macro_box.yMin() - (index + 1) * master.getHeight() if below else macro_box.yMax() + index * master.getHeight()
    cell.setLocation(x, y)
    cell.setPlacementStatus("PLACED")
    cell.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"late_clock_{index}")
    cell.findITerm("X").connect(net)
pin.connect(net)

odb.write_db(database, spoiled)
print(f"late_sram_clock: 12 delay buffers in front of {macro.getName()}/clk0")
