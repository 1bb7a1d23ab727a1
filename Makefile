# Build of the icr block: synthesis, placement and routing stages, checks and hand-off views.
# Tool commands live in tools/; this file only names stages and checks.

BUILD := build
JOBS ?= 4

include tools/level.mk
include tools/tools.mk
include tools/checks.mk
include tools/release.mk

.PHONY: all synth place route bench mutants coverage equiv early floorplan-check ci signoff clean

all: place

# FRONT END
synth: $(SYNTH_NETLIST)

bench: $(LEVEL_PREPARE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(JOBS)

mutants: $(LEVEL_PREPARE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants -j $(JOBS)

# BACK END
place: $(PNR_PLACED_DEF)

route: final gds

early: $(PNR_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_PLACED_DEF) --out $(BUILD)/signoff/early -j $(JOBS)

floorplan-check: $(PNR_PLACED_DEF)
	$(PNR_CHECK) scripts/check_floorplan.tcl

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
