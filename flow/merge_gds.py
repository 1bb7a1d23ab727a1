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

# LEVEL'S OWN STRUCTURES
# A macro that the block does not place can share sub-cell names with one that it does, drawn with another
# hierarchy (the 256x48 and 256x64 banks). Every structure used only below such a macro takes the level's
# suffix, so that the GDS of both can share a chip library. The macros keep their names.
own_macros = environment.get("GDS_OWN_MACROS", "").split()
own_suffix = environment.get("GDS_OWN_SUFFIX", "")
if own_macros:
    if not own_suffix:
        sys.exit(f"GDS no suffix for the structures below {' '.join(own_macros)}")
    below = set()
    for name in own_macros:
        if name not in placed:
            sys.exit(f"GDS {name} is not placed in {top_name}")
        below.update(layout.cell(name).called_cells())
    elsewhere = set()
    for index in top.each_child_cell():
        if layout.cell(index).name not in own_macros:
            elsewhere.add(index)
            elsewhere.update(layout.cell(index).called_cells())
    renamed = sorted(below - elsewhere, key=lambda index: layout.cell(index).name)
    for index in renamed:
        name = layout.cell(index).name + own_suffix
        if layout.cell(name) is not None:
            sys.exit(f"GDS {name} exists already")
        layout.rename_cell(index, name)
    print(f"GDS {len(renamed)} structures used only below {' '.join(own_macros)} take the suffix {own_suffix}")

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
