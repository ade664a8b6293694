# GDS of the routed block: the DEF's wiring through the platform's layer map,
# with the kit's cell layouts as instances. Run by KLayout:
#   klayout -zz -rd design=TOP -rd def_file=DEF -rd lef_files="..."
#           -rd cell_gds="..." -rd tech_file=LYT -rd out_file=GDS -r flow/gds.py
# The macros have no layout and stay empty cells.

import re
import sys

import pya

EMPTY_ALLOWED = re.compile(r"^fakeram")

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# LEF paths in full, since the technology file counts them from the DEF's
# folder and would drop the vias without an error
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"gds: no cell {design} in {def_file}")
    sys.exit(1)

# Keep the top's own shapes and the vias, and take every cell's layout from
# the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name)]
if empty:
    print(f"gds: {len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)
stream.write(out_file)
print(f"gds: wrote {out_file}, {stream.cells()} cells")
