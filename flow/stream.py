import os
import re
import sys
from pathlib import Path

import klayout.db as db

# cells that the kit ships with a LEF but no layout
EMPTY_ALLOWED = re.compile(r"fake.*")

if len(sys.argv) != 4:
    sys.exit("usage: stream.py DEF GDS TOP")
def_file, gds_file, top_name = sys.argv[1:]
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
lef_files = [
    platform / "lef" / "asap7_tech_1x_201209.lef",
    platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    platform / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    platform / "lef" / "fakeregfile_128x64.lef",
    platform / "lef" / "fakeregfile_32x46.lef",
]
gds_files = [
    platform / "gds" / "asap7sc7p5t_28_L_220121a.gds",
    platform / "gds" / "asap7sc7p5t_28_SL_220121a.gds",
]

# the platform's layer map and reader settings, with the LEFs by absolute
# path, since the technology file would look for them beside the DEF
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} has no cell {top_name}")

# the cells from the LEF abstracts are emptied and filled from the kit's
# layouts, except the vias that the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(str(path))

# the design alone, with every cell kept as an instance
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

result.write(gds_file)
print(f"{gds_file}: {result.cells()} cells")
