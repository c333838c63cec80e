# GDS stream-out
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
vts = os.environ["VT_LIST"].split() + os.environ["CLOCK_VT"].split()
macros = os.environ["MACROS"].split()

# Read the DEF with the layer map and reader settings of the platform's technology file.
# The LEF files are given by absolute path, since the file's own paths count from the DEF's folder.
print(f"Reading {def_file}")
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] \
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts] \
    + [f"{platform}/lef/{macro}.lef" for macro in macros]
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Replace the LEF abstracts of the cells by the kit's cell layouts, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    cell_gds = f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds"
    print(f"Merging {cell_gds}")
    layout.read(cell_gds)

# Copy the design's tree alone into the output
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if re.fullmatch("|".join(macros), cell.name):
            print(f"Macro {cell.name} has no layout in the kit and stays an empty abstract")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
output.write(gds_file)
print(f"Wrote {gds_file} with {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
