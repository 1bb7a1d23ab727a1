include = ["signoff/icr.limits.toml", "signoff/icr.common.toml"]
design = "build/eco/frame_status/src/design.json"

[files]
synth = "build/eco/frame_status/synth/icr.v"
def = "build/eco/frame_status/final.def"
gds = "build/eco/frame_status/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2 adds the status bits NEW and LOST to FRAME with spare cells wired in metal and vias alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
