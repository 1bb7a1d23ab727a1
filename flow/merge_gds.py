import os
import sys

import pya

# INPUTS
environment = os.environ
def_path = environment["GDS_DEF"]
out_path = environment["GDS_OUT"]
map_path = environment["GDS_MAP"]
lef_paths = environment["GDS_LEFS"].split()
cell_libraries = environment["GDS_CELLS"].split()
macro_folders = environment["GDS_MACROS"].split()
top_name = environment.get("GDS_TOP", "icr")

# ROUTED DESIGN
# The LEF files are named with full paths, so the layout does not depend on the folder of the DEF.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_path
config.lef_files = lef_paths
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"GDS no cell {top_name} in {def_path}")

# CELL LAYOUTS
# Every cell that the design places takes its drawn layout in place of the LEF abstract, so the
# abstracts are cleared first and a cell left empty has no layout.
macros = set()
for lef_path in lef_paths:
    with open(lef_path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
for name in placed:
    layout.cell(name).clear()
libraries = list(cell_libraries)
for name in sorted(placed):
    found = [os.path.join(folder, name + ".gds") for folder in macro_folders
             if os.path.isfile(os.path.join(folder, name + ".gds"))]
    libraries.extend(found[:1])
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in libraries:
    layout.read(library, merge_options)

# Cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        missing.append(name)
if missing:
    sys.exit(f"GDS no layout for {len(missing)} cells, first {missing[0]}")

layout.write(out_path)
print(f"GDS {out_path}: top {top_name}, {len(placed)} cell kinds from {len(libraries)} libraries, "
      f"{len(layout.top_cells())} top cell")
