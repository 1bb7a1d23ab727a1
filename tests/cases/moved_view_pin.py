import re
import sys

# Moves the first rectangle of the first pin of a LEF by one micron, in place.
path = sys.argv[1]
text = open(path, encoding="utf-8").read()
pin = re.search(r"^\s*PIN\s+(\S+)\n", text, re.M)
rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;").search(text, pin.end())
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = f"RECT {x0} {y0 + 1} {x1} {y1 + 1} ;"
open(path, "w", encoding="utf-8").write(text[:rect.start()] + moved + text[rect.end():])
print(f"moved pin {pin.group(1)} up by 1 um")
