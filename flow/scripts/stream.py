# GDS stream of a routed level
import sys

import pya

# Read the technology and the DEF with every abstract
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"Read {def_file}")

# Empty every cell but the top and the vias, then fill the cells from their own GDS
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)
    print(f"Read {gds}")

# Keep a cell empty only where no layout exists for it
# The platform has no GDS for its fakeram macros, so they stay black boxes named as in the LEF.
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if cell.name.startswith("fake"):
            print(f"Black box {cell.name}")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1

# Drop cells that nothing uses and write the stream
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_file)
print(f"Wrote {out_file}")
if errors:
    sys.exit(1)
