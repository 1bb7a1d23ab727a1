# BASE RECORD
# What the released base was built with: the digest of its base layers, the versions of the tools
# that built it and the kit's version data. The release commits the record as tools/base_record.txt,
# beside the tools that it names.
TOOL_VERSIONS := $(BUILD)/tool_versions.txt
BASE_LAYOUT ?= $(PNR_DIR)/10_finish.odb
BASE_RECORD := $(PNR_DIR)/base_record.txt
BASE_VIEWS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(MACRO_LEFS) $(foreach master,$(MACRO_MASTERS),$(firstword $(wildcard $(KIT_PLATFORM)/gds/$(master).gds $(SRAM_GDS)/$(master).gds)))

.PHONY: tool-versions base-record eco-source eco-bench eco eco-start-bad

# Synthesis, the router and the GDS merge build the base.
$(TOOL_VERSIONS): tool-versions
	@mkdir -p $(@D)
	@{ gatesyn --version && laypnr --version && klayout -v; } > $@.new \
		|| { rm -f $@.new; echo "a tool of the base gave no version"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_RECORD): $(BASE_LAYOUT) $(TOOL_VERSIONS) scripts/base_digest.tcl scripts/layout_procs.tcl scripts/base_record.py
	@mkdir -p $(PNR_DIR)/logs
	BASE_LAYOUT=$(BASE_LAYOUT) BASE_DIGEST=$(PNR_DIR)/base_digest.txt BASE_INSTANCES=$(PNR_DIR)/base_instances.txt \
		laypnr -threads $(PNR_THREADS) -no_init -exit scripts/base_digest.tcl > $(PNR_DIR)/logs/base_digest.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/base_digest.log; exit 1; }
	@grep '^BASE' $(PNR_DIR)/logs/base_digest.log
	python3 scripts/base_record.py --digest $(PNR_DIR)/base_digest.txt --tools $(TOOL_VERSIONS) --layout $(BASE_LAYOUT) \
		$(addprefix --view ,$(BASE_VIEWS)) --out $@

base-record: $(BASE_RECORD)

# METAL-ONLY ECO
# make eco ECO=NAME takes eco/NAME/: its description eco.tcl, its patches (*.patch, applied in name
# order with patch -p1 to a copy of rtl/, tb/, model/, expect/ and design.json) and its sign-off configuration
# icr.toml. The copy is synthesized on its own, the description is applied to the released base, and
# the result is signed off. The router cures antennas on the changed nets with metal bridges alone.
# Tools or a kit that differ from the record are noted; only a different base stops the ECO.
ECO ?=
ECO_SOURCE := eco/$(ECO)
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_COPY := $(ECO_DIR)/src
ECO_BASE_RECORD ?= tools/base_record.txt
ECO_START ?= $(PNR_DIR)/10_finish.odb
ECO_ROUTE_OPTIONS := -bridge_antennas
ECO_SIGNOFF_DIR := $(BUILD)/signoff/eco-$(ECO)
ECO_SIGNOFF_FLAGS ?=
ECO_STAGE_INPUTS := $(ECO_START) $(ECO_SOURCE)/eco.tcl $(ECO_BASE_RECORD) flow/eco_metal.tcl scripts/base_digest.tcl \
	scripts/layout_procs.tcl $(ROUTE_COMMON) $(PNR_SDC_FILES)
ECO_STAGE = PNR_BUILD=$(PNR_DIR) PNR_SDC=$(PNR_SDC) ECO_START=$(1) ECO_DESCRIPTION=$(2) ECO_BASE_RECORD=$(3) \
	ECO_OUT=$(4) ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" laypnr -threads $(ROUTE_THREADS) -no_init -exit flow/eco_metal.tcl

$(ECO_BASE_RECORD):
	@echo "no base record $@: the release commits the one that make base-record writes"; exit 1

ifneq ($(strip $(ECO)),)
$(ECO_DIR)/stage.hash: $(ECO_STAGE_INPUTS) pnr-hash
	@mkdir -p $(@D)
	@{ $(PNR_TOOL); echo $(ECO_ROUTE_OPTIONS); sha256sum $(sort $(ECO_STAGE_INPUTS)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/final.def: $(ECO_DIR)/stage.hash
	@echo "metal-only ECO $(ECO)"
	@$(call ECO_STAGE,$(ECO_START),$(ECO_SOURCE)/eco.tcl,$(ECO_BASE_RECORD),$(ECO_DIR)) > $(ECO_DIR)/eco_metal.log 2>&1 \
		|| { grep -E '^(ECO|FAILED)' $(ECO_DIR)/eco_metal.log; tail -n 5 $(ECO_DIR)/eco_metal.log; rm -f $@; exit 1; }
	@grep -E '^(ECO|STAGE)' $(ECO_DIR)/eco_metal.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/merge_gds.py
	GDS_DEF=$< GDS_OUT=$@ $(GDS_MERGE) > $(ECO_DIR)/merge_gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/merge_gds.log; exit 1; }
	@grep -E '^(GDS|PINS)' $(ECO_DIR)/merge_gds.log || true
endif

# The copy is made anew on every call, so a patch that no longer applies stops the ECO.
eco-source:
	@test -n "$(ECO)" || { echo "make $@ ECO=NAME, with NAME a folder under eco/"; exit 1; }
	@test -f $(ECO_SOURCE)/icr.toml || { echo "no $(ECO_SOURCE)/icr.toml"; exit 1; }
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model expect design.json $(ECO_COPY)/
	@for patch in $(sort $(wildcard $(ECO_SOURCE)/*.patch)); do \
		echo "patch $$patch"; patch -p1 -s -d $(ECO_COPY) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_COPY)

# The patched copy's bench, mutants and coverage under the ECO's configuration, as CI runs them
eco-bench: eco-source
	signoff run $(ECO_SOURCE)/icr.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/eco-$(ECO)-bench

eco: eco-source
	@test -f $(ECO_SOURCE)/eco.tcl || { echo "no $(ECO_SOURCE)/eco.tcl"; exit 1; }
	@test -f $(ECO_BASE_RECORD) || $(MAKE) --no-print-directory $(ECO_BASE_RECORD)
	+$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_DESIGN=$(ECO_COPY)/design.json
	+$(MAKE) --no-print-directory $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(BASE_RECORD) ECO=$(ECO)
	@grep -E '^(tool|kit) ' $(ECO_BASE_RECORD) > $(ECO_DIR)/versions_released.txt || true
	@grep -E '^(tool|kit) ' $(BASE_RECORD) > $(ECO_DIR)/versions_now.txt
	@cmp -s $(ECO_DIR)/versions_released.txt $(ECO_DIR)/versions_now.txt \
		|| { echo "ECO note: tools or kit differ from the released base's (< released, > now)"; \
		diff $(ECO_DIR)/versions_released.txt $(ECO_DIR)/versions_now.txt | grep '^[<>]'; }
	signoff run $(ECO_SOURCE)/icr.toml -j $(JOBS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR)

# The stage must refuse a start with one cell moved against the record of the base it was moved in.
ECO_BAD_DIR := $(BUILD)/eco/start-bad
eco-start-bad: $(ECO_START) $(BASE_RECORD)
	@mkdir -p $(ECO_BAD_DIR)/start
	PNR_BUILD=$(PNR_DIR) ECO_BAD_SOURCE=$(ECO_START) ECO_BAD_START=$(ECO_BAD_DIR)/start/10_finish.odb \
		laypnr -threads $(PNR_THREADS) -no_init -exit tests/cases/moved_cell.tcl > $(ECO_BAD_DIR)/make.log 2>&1 \
		|| { tail -n 20 $(ECO_BAD_DIR)/make.log; exit 1; }
	@grep '^MOVED' $(ECO_BAD_DIR)/make.log
	@echo "revision 0 1" > $(ECO_BAD_DIR)/eco.tcl
	@if $(call ECO_STAGE,$(ECO_BAD_DIR)/start/10_finish.odb,$(ECO_BAD_DIR)/eco.tcl,$(BASE_RECORD),$(ECO_BAD_DIR)/out) \
		> $(ECO_BAD_DIR)/eco_metal.log 2>&1; then \
		echo "the metal-only stage accepted a start with a moved cell, see $(ECO_BAD_DIR)/eco_metal.log"; exit 1; fi
	@grep -E '^FAILED' $(ECO_BAD_DIR)/eco_metal.log
	@grep -q '^FAILED: the start is not the released base' $(ECO_BAD_DIR)/eco_metal.log \
		|| { echo "the stage failed for another reason, see $(ECO_BAD_DIR)/eco_metal.log"; exit 1; }
	@echo "the metal-only stage refuses the moved start"

# OWN CHECKS OF AN ECO
# The ECO's layout gets hand-off views of its own, whose extraction the clock report and the idle power
# read. The checks then run on its routed netlist with the patched testbench, model and RTL. The scan
# chains are those of the base, and the scan shift simulation finds any that the ECO broke. The spare
# check takes the spares in use from the ECO's description.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_COMPARE := $(ECO_DIR)/handoff_compare.txt
ECO_COMPARE_BAD := $(ECO_DIR)/handoff_bad

.PHONY: eco-checks eco-views-compare eco-views-compare-bad eco-picture eco-reset-sim-bad eco-idle-breakdown

# Every metal revision moves revision bits, so the ties that the description moves them to are left open in a
# copy of the ECO's netlist, and the reset simulation must then find the answer to a read of ID unknown. A
# description that moves no bit has both ties of all four bits opened.
ECO_REVISION_BITS = $(shell sed -nE 's/^[[:space:]]*revision[[:space:]]+([0-9]+)[[:space:]]+([01])[[:space:]]*(\#.*)?$$/\1=\2/p' $(ECO_SOURCE)/eco.tcl)
eco-reset-sim-bad:
	@test -f $(ECO_DIR)/final.v || { echo "no ECO netlist $(ECO_DIR)/final.v: make eco ECO=$(ECO) first"; exit 1; }
	@mkdir -p $(ECO_DIR)/checks/bad
	python3 tests/cases/open_revision.py $(ECO_DIR)/final.v $(ECO_DIR)/checks/bad/open_revision.v \
		$(or $(strip $(ECO_REVISION_BITS)),0 1 2 3)
	$(call check_rejects,reset_sim,$(ECO_DIR)/checks/bad/reset_sim.log,\
		$(CHECKS_SIM) $(ECO_DIR)/checks/bad/open_revision.v tests/reset_known_tb.sv --top reset_known_tb)
	@grep -q '^  the answer to a read of ID is unknown' $(ECO_DIR)/checks/bad/reset_sim.log \
		|| { echo "the reset simulation failed for another reason, see $(ECO_DIR)/checks/bad/reset_sim.log"; exit 1; }

# The ECO's views against the base's: outline, pins, obstructions, Liberty pins, ports and cells must be
# equal; connections, parasitics and antenna figures are listed.
eco-views-compare:
	python3 scripts/compare_handoff.py $(HANDOFF_DIR) $(ECO_HANDOFF_DIR) --top $(HANDOFF_TOP) --out $(ECO_COMPARE)

eco-views-compare-bad:
	@rm -rf $(ECO_COMPARE_BAD) && mkdir -p $(ECO_COMPARE_BAD)
	cp $(ECO_HANDOFF_DIR)/$(HANDOFF_TOP)* $(ECO_HANDOFF_DIR)/readback.txt $(ECO_COMPARE_BAD)/
	python3 tests/cases/moved_view_pin.py $(ECO_COMPARE_BAD)/$(HANDOFF_TOP).lef
	@if python3 scripts/compare_handoff.py $(HANDOFF_DIR) $(ECO_COMPARE_BAD) --top $(HANDOFF_TOP) > $(ECO_COMPARE_BAD)/compare.log; then \
		cat $(ECO_COMPARE_BAD)/compare.log; echo "the comparison passed a LEF with a moved pin"; exit 1; fi
	@grep '^FAIL lef_pins' $(ECO_COMPARE_BAD)/compare.log
	@echo "the comparison rejects a moved pin"

# Spare map of the ECO, the spares that its description uses in a colour of their own
ECO_PICTURE := $(ECO_DIR)/spares.png
$(ECO_PICTURE): $(ECO_DIR)/final.def flow/spare_picture.tcl $(ECO_SOURCE)/eco.tcl
	PNR_BUILD=$(PNR_DIR) PNR_PICTURE_DEF=$< PNR_PICTURE=$@ PNR_PICTURE_ECO=$(ECO_SOURCE)/eco.tcl QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/spare_picture.tcl > $(ECO_DIR)/spare_picture.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/spare_picture.log; exit 1; }
	@test -s $@

eco-picture:
	@test -n "$(ECO)" || { echo "make eco-picture ECO=NAME"; exit 1; }
	+$(MAKE) --no-print-directory $(ECO_PICTURE) ECO=$(ECO)

eco-checks:
	@test -n "$(ECO)" || { echo "make eco-checks ECO=NAME, after make eco ECO=NAME"; exit 1; }
	@test -f $(ECO_DIR)/final.def || { echo "no ECO layout $(ECO_DIR)/final.def: make eco ECO=$(ECO) first"; exit 1; }
	+$(MAKE) --no-print-directory handoff ECO=$(ECO) HANDOFF_SOURCE=$(ECO_DIR)/final HANDOFF_DIR=$(ECO_HANDOFF_DIR)
	+$(MAKE) --no-print-directory -k checks ECO=$(ECO) HANDOFF_SOURCE=$(ECO_DIR)/final HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
		CHECKS_DIR=$(ECO_DIR)/checks \
		CHECKS_SOURCE=$(ECO_COPY) CHECKS_NETLIST=$(ECO_DIR)/final.v CHECKS_DEF=$(ECO_DIR)/final.def \
		CHECKS_ECO_DESCRIPTION=$(ECO_SOURCE)/eco.tcl \
		CHECKS_SPEF=$(ECO_HANDOFF_DIR)/$(HANDOFF_TOP)_typ_1p20V_25C.spef CHECKS_CLOCK_STAGE=final \
		CHECKS_CLOCK_DEF=$(ECO_DIR)/final.def
	+$(MAKE) --no-print-directory handoff
	+$(MAKE) --no-print-directory eco-views-compare eco-views-compare-bad eco-reset-sim-bad eco-picture ECO=$(ECO)

# Idle power by unit and kind on the ECO's layout, from the windows and log of its idle check
eco-idle-breakdown:
	@test -n "$(ECO)" || { echo "make eco-idle-breakdown ECO=NAME, after make eco-checks ECO=NAME"; exit 1; }
	+$(MAKE) --no-print-directory idle-breakdown ECO=$(ECO) HANDOFF_SOURCE=$(ECO_DIR)/final HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
		CHECKS_DIR=$(ECO_DIR)/checks CHECKS_SOURCE=$(ECO_COPY) CHECKS_NETLIST=$(ECO_DIR)/final.v \
		CHECKS_DEF=$(ECO_DIR)/final.def CHECKS_SPEF=$(ECO_HANDOFF_DIR)/$(HANDOFF_TOP)_typ_1p20V_25C.spef
