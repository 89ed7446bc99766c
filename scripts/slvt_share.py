import sys
from pathlib import Path

import odb

PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

if len(sys.argv) not in (2, 3):
    sys.exit("usage: slvt_share.py DATABASE [LIMIT_PERCENT]")
database = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) == 3 else 35.0

if not Path(database).is_file():
    sys.exit(f"{database} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# logic cells only: macros, taps, endcaps, fill and decap are left out
cells = 0
slvt = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType().startswith(PHYSICAL_ONLY):
        continue
    cells += 1
    if master.getName().endswith("_ASAP7_75t_SL"):
        slvt += 1
if cells == 0:
    sys.exit(f"{database} has no standard cells")

share = 100.0 * slvt / cells
print(f"slvt share: {slvt} of {cells} cells, {share:.2f}%, limit {limit:g}%")
if share > limit:
    sys.exit(f"slvt share {share:.2f}% is above {limit:g}%")
