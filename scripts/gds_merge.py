# ============================================================================
# gds_merge.py       Routed DEF to GDS with the cell layouts merged
# ============================================================================

# Run in KLayout's batch mode with -rd design_def=, lefs=, gds=, layers=, top=,
# out= and empty= (cell name patterns that may stay without a layout).

import fnmatch
import sys

import pya

# ----------------------------------------------------------------------------
# Routed DEF with its LEF views
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: no cell {top} in the DEF")

# LEF views give way to the cells' own layouts. Vias stay as the DEF drew
# them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for path in gds.split():
    layout.read(path)

allowed = empty.split()
missing = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.bbox().empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        missing.append(cell.name)
if missing:
    sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)))

# ----------------------------------------------------------------------------
# Top cell and its tree only
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(out)
print(f"gds_merge: {out} written, {result.cells()} cells")
