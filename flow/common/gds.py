# GDS of a level from its final DEF and the cells' own GDS, run as
# klayout -zz -rd in_def=... -rd top=... -rd lefs="..." -rd gds="..." -rd tech=... -rd out=... -rd empty=REGEX -r gds.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths in the technology count from the DEF's folder, so they are given
# here in full; without them the signal vias drop out with only a warning
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# The DEF gives the cells' outlines and pins only: clear them, keep the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(empty) if empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout of its own (a black box)")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1
merged.write(out)
print(f"gds: wrote {out}, {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
