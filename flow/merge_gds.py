import re
import sys

import pya

# Lists given by klayout -rd are separated by spaces.
lef_list = lef_files.split()
gds_list = gds_files.split()

# LEF AND DEF
# The layer map is the platform's. LEF paths are given whole, because those
# of the technology file count from the DEF's folder.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Cells that LEF macros gave are emptied and filled from the cell GDS.
macro_names = set()
for lef in lef_list:
    with open(lef) as handle:
        for line in handle:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro_names.add(found.group(1))

used = {layout.cell(index).name for index in top.each_child_cell()}
for name in used & macro_names:
    layout.cell(name).clear()

for gds in gds_list:
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(gds, gds_options)

# Cells of the GDS files that the design does not use become top cells of
# their own and are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty_allowed = re.compile(allow_empty)
missing = []
for name in sorted(used & macro_names):
    cell = layout.cell(name)
    if cell.is_empty() and not empty_allowed.fullmatch(name):
        missing.append(name)
    elif cell.is_empty():
        print(f"GDS: {name} has no layout and stays an empty cell")
if missing:
    print("GDS MERGE FAILED: no layout for " + " ".join(missing))
    sys.exit(1)

layout.write(out_file)
print(f"GDS: wrote {out_file} with top cell {top.name}")
