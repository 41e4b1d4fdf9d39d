# GDS stream of a routed level
import os
import re
import sys
import tempfile

import pya


# Give every macro of an abstract an ORIGIN
# OpenROAD's write_abstract_lef writes no ORIGIN, and KLayout 0.30.8 then places a flipped
# instance of that macro at its DEF location without the offset of the flip: the top's E7 (FS)
# stood at y 91.3 to 278.1 um, over E0, in the GDS of run 016, where the database has it at
# 277.0 to 462.8 um. The LEF is read from a copy with ORIGIN 0 0 inserted into each such macro.
def with_origin(lef, folder):
    text = open(lef).read()
    macros = re.split(r"(?m)^(?=MACRO )", text)
    if all(not macro.startswith("MACRO ") or re.search(r"(?m)^\s*ORIGIN ", macro) for macro in macros):
        return lef
    text = "".join(re.sub(r"(?m)^(MACRO \S+\n)", r"\1  ORIGIN 0 0 ;\n", macro, count=1)
                   if macro.startswith("MACRO ") and not re.search(r"(?m)^\s*ORIGIN ", macro) else macro
                   for macro in macros)
    copy = os.path.join(folder, os.path.basename(lef))
    open(copy, "w").write(text)
    print(f"Read {lef} with ORIGIN 0 0 added to its macros")
    return copy


# Read the technology and the DEF with every abstract
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lef_folder = tempfile.mkdtemp(prefix="stream_lef_")
options.lefdef_config.lef_files = [with_origin(lef, lef_folder) for lef in lef_files.split()]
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
