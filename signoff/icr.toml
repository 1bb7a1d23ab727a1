# The settings that every layout of the design shares stand in icr.common.toml, which an ECO and icr_160 include too.
# The modes' constraints stand in icr.modes.toml, since icr_160 has mode files of its own.
include = ["signoff/icr.limits.toml", "signoff/icr.common.toml", "signoff/icr.modes.toml"]
design = "design.json"

# The build folder, so that a second layout can be judged beside the first (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/synth/icr.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# Power over the bench's workload run
[power]
workload = "test=workload"
