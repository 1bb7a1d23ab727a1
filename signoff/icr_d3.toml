# The derivative at ring depth 3, a level of its own beside icr, from the patched copy of the sources in its build folder.
include = ["signoff/icr_d3.limits.toml", "signoff/icr_d3.common.toml"]
design = "designs/icr_d3.json"

[vars]
build = "build/icr_d3"

[files]
synth = "$build/synth/icr_d3.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"
