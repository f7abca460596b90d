# ------------------------------------------------------------------
# stream.py  GDS of the final DEF with the kit's cells
# ------------------------------------------------------------------

# Run as: klayout -zz -rd tech=LYT -rd lefs="..." -rd gds="..." -rd design_def=DEF
#         -rd top=NAME -rd out=GDS -rd empty=REGEX -r flow/stream.py

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEFs are named by absolute path. The platform's layer technology names
# them relative to the DEF, which loses the vias of a DEF read from elsewhere.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)

# Cells keep only their names from the LEF, and take their layout from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(empty) if empty else None
for cell in output.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"stream: {cell.name} stays empty (black box)")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

output.write(out)
print(f"stream: wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
