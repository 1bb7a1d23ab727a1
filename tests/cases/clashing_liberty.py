import re
import sys

# Copies a Liberty view with the library and cell names of another, so that both clash in one session.
source, target, other = sys.argv[1:4]
text = open(source, encoding="utf-8").read()
other_text = open(other, encoding="utf-8").read()
library = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", other_text, re.M).group(1)
cell = re.search(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", other_text, re.M).group(1)
text = re.sub(r"^(\s*library\s*\(\s*)\S+?(\s*\))", rf"\g<1>{library}\g<2>", text, count=1, flags=re.M)
text = re.sub(r"^(\s*cell\s*\(\s*\"?)[^\")\s]+", rf"\g<1>{cell}", text, count=1, flags=re.M)
open(target, "w", encoding="utf-8").write(text)
print(f"library {library} and cell {cell} in a copy of {source}")
