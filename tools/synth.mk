# SYNTHESIS
# The netlist is rebuilt when the content of the RTL, the constraints or the script changes, or the ring depth. A
# stamp holds the hash of all of them and is rewritten only when that changes, so dates alone never trigger a run.
SYNTH_DIR ?= $(BUILD)/synth

# An ECO synthesizes its patched copy through the design description of that copy, and a derivative level
# through its own, which also names its top.
SYNTH_DESIGN ?= design.json
SYNTH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(SYNTH_DESIGN)"))["top"])')
ifeq ($(strip $(SYNTH_TOP)),)
$(error $(SYNTH_DESIGN) names no top)
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_REPORT := $(SYNTH_DIR)/cells.rpt
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))')
ifeq ($(strip $(SYNTH_RTL)),)
$(error $(SYNTH_DESIGN) lists no RTL files)
endif

# Synthesis reads a copy of the sources, which the equivalence check reads too, so both see the same text.
# RING_DEPTH empty keeps the package's own value, else the copy of the package gets this depth.
RING_DEPTH ?=
SYNTH_PACKAGE := $(filter %/icr_pkg.sv,$(SYNTH_RTL))
SYNTH_COPY := $(SYNTH_DIR)/rtl
SYNTH_SOURCES := $(addprefix $(SYNTH_COPY)/,$(notdir $(SYNTH_RTL)))
SYNTH_DEPTH := $(or $(RING_DEPTH),$(shell sed -n -E 's/.*RING_DEPTH[[:space:]]*=[[:space:]]*([0-9]+).*/\1/p' $(SYNTH_PACKAGE) | head -n 1))

SYNTH_INPUTS := $(SYNTH_RTL) $(wildcard constraints/*.sdc) $(TRIAL_SDC) tools/synth.tcl
SYNTH_HASH = $(shell cat $(SYNTH_INPUTS) | sha256sum | cut -d ' ' -f 1)

.PHONY: synth-hash equiv

$(SYNTH_DIR)/inputs.hash: synth-hash $(LEVEL_PREPARE)
	@mkdir -p $(@D)
	@echo "$(SYNTH_HASH) depth $(SYNTH_DEPTH)$(if $(filter-out icr,$(SYNTH_TOP)), top $(SYNTH_TOP))$(if $(filter-out icr,$(LEVEL_CONSTRAINTS)), constraints $(LEVEL_CONSTRAINTS))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy of the package must differ in the depth alone.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	rm -rf $@ $(SYNTH_COPY) $(SYNTH_STAGES)
	mkdir -p $(SYNTH_COPY)
	cp $(SYNTH_RTL) $(SYNTH_COPY)/
	sed -i -E 's/(RING_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$(SYNTH_DEPTH)/' $(SYNTH_COPY)/$(notdir $(SYNTH_PACKAGE))
	test "$$(diff $(SYNTH_PACKAGE) $(SYNTH_COPY)/$(notdir $(SYNTH_PACKAGE)) | grep -c '^>')" -le 1
	grep -q -E 'RING_DEPTH[[:space:]]*=[[:space:]]*$(SYNTH_DEPTH)\b' $(SYNTH_COPY)/$(notdir $(SYNTH_PACKAGE))
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=$(LEVEL_SDC_FUNC) SYNTH_SDC_DIRS="$(abspath constraints) $(sort $(abspath $(dir $(TRIAL_SDC))))" \
		gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DEPTH) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@! grep -m 1 "SDC-002.* couldn't read " $(SYNTH_DIR)/synth.log || { echo "synthesis could not read a constraint file"; \
		rm -f $@; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_REPORT)

$(SYNTH_REPORT): $(SYNTH_NETLIST)
	@test -s $@

# EQUIVALENCE
# Proves a netlist, by default the last one of the placement flow, equal to the RTL. Scan is compared in
# functional mode: scan_en and test_mode are held at 0 and the scan outputs are taken off both designs. With three
# clocks the guard against pulses on clocks and resets is off, so glitches and crossings stay unchecked here. The
# checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below.
EQUIV_NETLIST ?= $(or $(PNR_PLACED_NETLIST),$(BUILD)/pnr/5_dplace.v)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_WALL_S ?= 1800
SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ifeq ($(SYNTH_DEPTH),3)
SYNTH_BANK := RM_IHPSG13_1P_256x48_c2_bm_bist
else
SYNTH_BANK := RM_IHPSG13_1P_256x64_c2_bm_bist
endif
EQUIV_LIBS := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SYNTH_KIT)/sg13g2_sram/lib/$(SYNTH_BANK)_slow_1p08V_125C.lib \
	$(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
synth_comma := ,
synth_space := $() $()
EQUIV_LIB_LIST := $(subst $(synth_space),$(synth_comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

equiv: $(SYNTH_NETLIST)
	test -s $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES)
	tclsh tools/drop_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	  echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_link', 'clk_ring']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; tail -n 3 run.log; echo "equivalence of $(EQUIV_NETLIST): exit $$status"; exit $$status
