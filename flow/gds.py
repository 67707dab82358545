# ============================================================================
# gds.py  Stream a routed level's DEF into GDS with its cells' layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
in_def = os.environ["DEF"]
out_gds = os.environ["GDS"]
tech_file = os.environ["TECH_LYT"]
lef_files = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))

# DEF with every LEF by absolute path
# The technology file's own LEF paths would count from the DEF's folder.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(in_def, options)
top_index = layout.cell(level).cell_index()

# Cell bodies from their own GDS
# LEF-made cells are emptied and refilled by name; DEF vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(level)
top.copy_tree(layout.cell(level))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out_gds)
print(f"wrote {out_gds}: {sum(1 for _ in result.each_cell())} cells")
