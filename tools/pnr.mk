# PLACEMENT
# Each stage reads the database of the one before and writes its own. A stage runs again only when the
# hash of its inputs changes: the previous database, its script, the shared setup and settings, the
# constraints and the tool's own version. The stamp is rewritten only then, so dates alone never trigger a run.
PNR_DIR ?= $(BUILD)/pnr
PNR_THREADS ?= 4
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(LEVEL_SDC_FLOW)
PNR_SDC_FILES := $(PNR_SDC) $(wildcard constraints/*.sdc) $(TRIAL_SDC)
PNR_COMMON := flow/settings.tcl flow/setup.tcl $(wildcard $(PNR_LEVEL)/settings.tcl)
PNR_TOOL = laypnr --version
PNR_ENV = PNR_BUILD=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)
PNR_RUN = $(PNR_ENV) laypnr -threads $(PNR_THREADS) -no_init -exit

PNR_PLACED_DEF := $(PNR_DIR)/5_detail_place.def
PNR_PLACED_NETLIST := $(PNR_DIR)/5_detail_place.v
PNR_PICTURE := $(PNR_DIR)/5_detail_place.png
PNR_CHECK = PNR_BUILD=$(PNR_DIR) openroad -no_init -exit

.PHONY: pnr-hash floorplan-check-bad

# stage, inputs beside the previous database
define pnr_stage
$(PNR_DIR)/$(1).hash: $(2) pnr-hash
	@mkdir -p $(PNR_DIR)/logs
	@{ $(PNR_TOOL); sha256sum $(sort $(2) flow/$(1).tcl $(PNR_COMMON)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).hash
	@echo "placement stage $(1)"
	@$(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/$(1).log; exit 1; }
	@grep -E '^(OUTLINE|STRIP|CHANNEL|CONSTANTS|SCAN|SPARES|CAPTURE|CHAIN|REVISION|SETUP|TARGET|STAGE)' $(PNR_DIR)/logs/$(1).log || true
endef

$(eval $(call pnr_stage,1_floorplan,$(PNR_NETLIST) $(PNR_SDC_FILES)))
$(eval $(call pnr_stage,2_scan_swap,$(PNR_DIR)/1_floorplan.odb flow/power_grid.tcl))
$(eval $(call pnr_stage,3_global_place,$(PNR_DIR)/2_scan_swap.odb flow/spares.tcl flow/capture_regions.tcl flow/revision.tcl \
	$(PNR_SDC_FILES)))
$(eval $(call pnr_stage,4_scan_stitch,$(PNR_DIR)/3_global_place.odb flow/route_settings.tcl))
$(eval $(call pnr_stage,5_detail_place,$(PNR_DIR)/4_scan_stitch.odb $(PNR_SDC_FILES)))

$(PNR_DIR)/1_floorplan.def: $(PNR_DIR)/1_floorplan.odb
	@test -s $@

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/4_scan_stitch.odb
	@test -s $@

$(PNR_DIR)/spare_groups.txt: $(PNR_DIR)/3_global_place.odb
	@test -s $@

$(PNR_PLACED_DEF) $(PNR_PLACED_NETLIST): $(PNR_DIR)/5_detail_place.odb
	@test -s $@

$(PNR_PICTURE): $(PNR_PLACED_DEF) flow/picture.tcl
	PNR_BUILD=$(PNR_DIR) PNR_PICTURE_DEF=$(PNR_PLACED_DEF) PNR_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }
	@test -s $@

place: $(PNR_PICTURE) $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/scan_chains.txt

# The floorplan check must reject a layout with a grown die, a turned macro, a pin on the wrong edge, a chain
# that crosses clocks and a signal wire on TopMetal1.
PNR_BAD_DIR := $(PNR_DIR)/bad
floorplan-check-bad: $(PNR_PLACED_DEF) $(PNR_DIR)/1_floorplan.def
	@mkdir -p $(PNR_BAD_DIR)
	PNR_BUILD=$(PNR_DIR) PNR_BAD_DEF=$(PNR_BAD_DIR)/5_detail_place.def \
		openroad -no_init -exit tests/cases/floorplan_bad.tcl > $(PNR_BAD_DIR)/make.log 2>&1 \
		|| { tail -n 20 $(PNR_BAD_DIR)/make.log; exit 1; }
	@if PNR_CHECK_DEF=$(PNR_BAD_DIR)/5_detail_place.def $(PNR_CHECK) scripts/check_floorplan.tcl \
		> $(PNR_BAD_DIR)/check.log 2>&1; then \
		echo "the floorplan check passed a bad layout"; exit 1; fi
	@grep -E '^(PASS|FAIL|  )' $(PNR_BAD_DIR)/check.log
	@for check in outline macros pins chains layers; do \
		grep -q "^FAIL $$check:" $(PNR_BAD_DIR)/check.log || { echo "no $$check fault found"; exit 1; }; done
	@echo "the floorplan check rejects the bad layout"
