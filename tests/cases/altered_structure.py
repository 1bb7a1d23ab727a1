import sys

import klayout.db as db

# Copies a GDS with one box added on Metal1 (8/0) to one of its structures.
source, target, name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(name)
if cell is None:
    sys.exit(f"no structure {name} in {source}")
box = cell.bbox()
cell.shapes(layout.layer(8, 0)).insert(db.Box(box.left, box.bottom, box.left + 100, box.bottom + 100))
layout.write(target)
print(f"{name}: a 0.1 um square added on Metal1 at its lower left corner")
