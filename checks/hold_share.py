import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("database", help="routed database (.odb)")
parser.add_argument("--limit", type=float, default=8.0, help="largest share of hold cells in percent")
parser.add_argument("--pattern", default=r"(^|/)hold\d+$", help="instance names that hold repair gives its cells")
parser.add_argument("--record", action="store_true", help="write the result into the check table")
args = parser.parse_args()

database_path = Path(args.database)
if not database_path.exists():
    print(f"hold share: {database_path} is missing")
    if args.record:
        common.record("hold_share", False, "no database", database_path.name)
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, str(database_path))
block = database.getChip().getBlock()

# CELL AREA
# Macros, fill, decap, well taps and antenna diodes hold no logic and are left out.
physical = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
name_pattern = re.compile(args.pattern)
cell_area = 0.0
hold_area = 0.0
hold_count = 0
hold_masters = {}
scale = block.getDbUnitsPerMicron() ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in physical or "__decap_" in master.getName():
        continue
    area = master.getWidth() * master.getHeight() / scale
    cell_area += area
    if name_pattern.search(inst.getName()):
        hold_area += area
        hold_count += 1
        hold_masters[master.getName()] = hold_masters.get(master.getName(), 0) + 1

if cell_area == 0.0:
    print(f"hold share: {database_path.name} holds no standard cells")
    sys.exit(1)

share = 100.0 * hold_area / cell_area
for name, count in sorted(hold_masters.items(), key=lambda item: -item[1]):
    print(f"hold share: {count:6d} {name}")
print(f"hold share: {hold_count} hold cells, {hold_area:.1f} of {cell_area:.1f} um2 of cell area, {share:.2f}%")

passed = share < args.limit
if not passed:
    print(f"hold share: {share:.2f}% is not under {args.limit:g}%")
if args.record:
    common.record("hold_share", passed, f"{share:.2f}% ({hold_count} cells, limit {args.limit:g}%)",
                  f"{database_path.name} {common.digest([database_path])}")
print(f"hold share: {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
