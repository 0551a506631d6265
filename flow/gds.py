import glob
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# MASTERS IN THE LAYOUT
with open(def_file) as handle:
    text = handle.read()
top = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)[1]
components = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.M | re.S)[0]
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))

# LEF VIEWS
# The technology file finds its LEFs from the DEF's folder, and a DEF read from anywhere else would
# lose its vias with only a warning, so every LEF is named here with its full path. The SRAMs'
# LEFs are those of the masters that the DEF places.
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
macros = sorted(name for name in masters if os.path.exists(f"{platform}/lef/{name}.lef"))
lef_files += [f"{platform}/lef/{name}.lef" for name in macros]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF; those drawings go, and the kit's GDS takes their
# place. Vias that the reader made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# The SRAMs ship with no layout: they stay empty cells, which sign-off reads as black boxes with
# their LEF pins. Any other empty cell is an error.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in macros:
        print(f"gds: {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"gds: {cell.name} left empty, no layout ships for it")
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, {gds_file} not written")

merged.write(gds_file)
print(f"gds: {gds_file} written, {merged.cells()} cells")
