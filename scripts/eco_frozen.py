import sys
from collections import Counter
from pathlib import Path

import odb

PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

if len(sys.argv) not in (3, 4):
    sys.exit("usage: eco_frozen.py BASE_DATABASE ECO_DATABASE [LIMIT_PERCENT]")
base_file, eco_file = sys.argv[1:3]
limit = float(sys.argv[3]) if len(sys.argv) == 4 else 4.0


def load(path):
    if not Path(path).is_file():
        sys.exit(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"{path} has no block")
    return chip.getBlock()


# instances without taps, endcaps and fill, by name: master, place, orientation
def cells(block):
    result = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith(PHYSICAL_ONLY):
            continue
        result[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), master.isBlock())
    return result


# every shape of the supply nets' special wiring
def grid_shapes(block):
    shapes = Counter()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    what = "via " + via.getName()
                else:
                    what = box.getTechLayer().getName()
                shapes[(net.getName(), what, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType())] += 1
    return shapes


def function(master):
    for flavour in ("_ASAP7_75t_SL", "_ASAP7_75t_L"):
        if master.endswith(flavour):
            return master[: -len(flavour)]
    return master


base = load(base_file)
base_cells = cells(base)
base_grid = grid_shapes(base)
eco = load(eco_file)
eco_cells = cells(eco)
eco_grid = grid_shapes(eco)
failed = 0

# macros keep their places and orientations
macros = sorted(name for name, cell in base_cells.items() if cell[3])
if not macros:
    sys.exit(f"{base_file} has no macro")
for name in macros:
    if name not in eco_cells:
        print(f"FAIL macro {name} is missing")
        failed += 1
    elif eco_cells[name][:3] != base_cells[name][:3]:
        print(f"FAIL macro {name} was {base_cells[name][:3]}, is {eco_cells[name][:3]}")
        failed += 1
extra = sorted(name for name, cell in eco_cells.items() if cell[3] and name not in base_cells)
for name in extra:
    print(f"FAIL macro {name} is new")
    failed += 1
print(f"macros: {len(macros)} compared")

# the power grid's special wiring is the same shape for shape
if not base_grid:
    sys.exit(f"{base_file} has no supply wiring")
lost = base_grid - eco_grid
gained = eco_grid - base_grid
for shape in sorted(lost)[:5]:
    print(f"FAIL grid shape lost: {shape}")
for shape in sorted(gained)[:5]:
    print(f"FAIL grid shape gained: {shape}")
if lost or gained:
    print(f"FAIL grid: {sum(lost.values())} shapes lost, {sum(gained.values())} gained")
    failed += 1
print(f"grid: {sum(base_grid.values())} shapes compared")

# added and moved cells, over all rounds, against the base's count.
# Swapped and resized cells are counted but not limited.
added = [name for name in eco_cells if name not in base_cells]
removed = [name for name in base_cells if name not in eco_cells]
moved = [name for name, cell in eco_cells.items() if name in base_cells and cell[1:3] != base_cells[name][1:3]]
changed = [name for name, cell in eco_cells.items() if name in base_cells and cell[0] != base_cells[name][0]]
swapped = [name for name in changed if function(eco_cells[name][0]) == function(base_cells[name][0])]
resized = len(changed) - len(swapped)
share = 100.0 * (len(added) + len(moved)) / len(base_cells)
print(
    f"cells: {len(base_cells)} in the base, {len(swapped)} swapped, {resized} resized, "
    f"{len(added)} added, {len(removed)} removed, {len(moved)} moved"
)
print(f"added and moved: {len(added) + len(moved)}, {share:.2f}% of the base, limit {limit:g}%")
if share > limit:
    print(f"FAIL added and moved cells are {share:.2f}% of the base, above {limit:g}%")
    failed += 1

if failed:
    sys.exit(f"eco frozen: {failed} checks failed")
print("eco frozen: PASS")
