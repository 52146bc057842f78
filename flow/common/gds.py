# ==============================================================
# gds.py
# Merge of a routed DEF with the cell layouts
# ==============================================================

# Run as: klayout -zz -r flow/common/gds.py -rd design=TOP -rd def_file=F.def
#   -rd tech_file=T.lyt -rd lef_files="..." -rd gds_files="..."
#   -rd empty_cells="..." -rd out_file=F.gds

import os
import re
import sys

import pya

# --------------------------------------------------------------
# Routed level
# --------------------------------------------------------------

# The technology gives the layer map. LEF paths are taken relative to the
# DEF's folder, so the LEF files are named in full here instead.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells come from their own layouts. The abstracts that the DEF reader
# drew for them are cleared, but the vias it made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for gds_file in gds_files.split():
    layout.read(gds_file)

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

allowed = [re.compile(name + "$") for name in empty_cells.split()]
errors = 0
for cell in merged.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and not any(pattern.match(cell.name) for pattern in allowed):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed in {design}")
        errors += 1

merged.write(out_file)
print(f"gds: wrote {out_file} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
