include tools/synth.mk
include tools/pnr.mk
