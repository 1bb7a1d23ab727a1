# The block at 160 MHz, a level of its own beside icr, from the patched copy of the sources in its build folder. Its
# modes read the level's own constraints and its power check reads the workload run at its period; every other
# setting is the block's.
include = ["signoff/icr_160.limits.toml", "signoff/icr.common.toml", "signoff/icr_160.modes.toml"]
design = "$design"

# A trial of the level builds in a folder of its own, with a copy of the design file that names it.
[vars]
build = "build/icr_160"
design = "designs/icr_160.json"

# Power over the bench's workload run, which runs at the level's period
[power]
workload = "test=workload,period_ns=6.25"

[files]
synth = "$build/synth/icr_160.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"
