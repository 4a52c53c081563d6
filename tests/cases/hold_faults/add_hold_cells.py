import math
import sys

import odb

# Adds unplaced delay cells under hold repair's names, a tenth of the logic cell area in all, which
# takes the share of hold cells above 9% whatever it was.
placed, spoiled = sys.argv[1], sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, placed)
block = database.getChip().getBlock()
master = database.findMaster("sky130_fd_sc_hd__dlygate4sd3_1")

cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE" and "__decap_" not in inst.getMaster().getName())
count = math.ceil(0.10 * cell_area / (master.getWidth() * master.getHeight()))
for index in range(count):
    odb.dbInst_create(block, master, f"hold{9000000 + index}")
odb.write_db(database, spoiled)
print(f"add_hold_cells: added {count} delay cells")
