include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/handoff.mk
include tools/eco.mk
