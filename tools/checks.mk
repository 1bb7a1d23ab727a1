# OWN CHECKS
# Targets that the sign-off command does not measure. Each check prints a PASS or FAIL line with its
# figure and fails the make call on FAIL, and also when it can't run: a missing input, a crash, a
# time-out or a log without a verdict. Each check-bad target builds a broken input from the current
# one and passes only when the check rejects it.
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 4

# The trunk plans of revision B and of icr_d3 aim clk_core at 2.85 ns at the slow corner, under the 3.0 ns limit.
CLOCK_TARGETS ?= clk_core=2.85
CHECKS_TIMEOUT ?= 900
CHECKS_SDC ?= $(LEVEL_SDC_FUNC)

# The testbench, model and RTL list: the project's own, or the patched copy of an ECO
CHECKS_SOURCE ?= .
CHECKS_BENCH := $(CHECKS_SOURCE)/expect/icr_expected.sv $(CHECKS_SOURCE)/model/icr_model.sv $(CHECKS_SOURCE)/tb/icr_tb.sv
CHECKS_TESTS ?= tests

# The newest layout: the routed one once it exists, else the placed one
CHECKS_STAGE ?= $(if $(wildcard $(PNR_DIR)/final.def),final,5_detail_place)
CHECKS_NETLIST ?= $(PNR_DIR)/$(CHECKS_STAGE).v
CHECKS_DEF ?= $(PNR_DIR)/$(CHECKS_STAGE).def
CHECKS_SPEF ?= $(wildcard $(PNR_DIR)/$(CHECKS_STAGE).spef)
CHECKS_CHAINS ?= $(PNR_DIR)/scan_chains.txt

# The clock report needs a built tree: the routed layout, else the one after clock tree synthesis. The
# routed layout is extracted in each corner's session, and the other gets a placement estimate.
CHECKS_CLOCK_STAGE ?= $(firstword $(if $(wildcard $(PNR_DIR)/final.def),final) $(if $(wildcard $(PNR_DIR)/6_cts.def),6_cts))
CHECKS_CLOCK_DEF ?= $(if $(CHECKS_CLOCK_STAGE),$(PNR_DIR)/$(CHECKS_CLOCK_STAGE).def)
CHECKS_CORNERS := slow typ fast
CHECKS_CLOCK_EXTRACT ?= $(if $(filter final,$(CHECKS_CLOCK_STAGE)),1)
CHECKS_TRUNK_PLAN := $(CHECKS_DIR)/clock/trunk_plan.rst

# Gate-level simulation: the kit's cell and memory models, four states, no timing
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_MODELS := -DFUNCTIONAL $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECKS_SIM = timeout $(CHECKS_TIMEOUT) poppy sim $(CHECKS_MODELS) -nospecify --threads $(CHECKS_THREADS)

.PHONY: checks checks-bad floorplan-layout floorplan-layout-bad gated-share gated-share-bad reset-sim reset-sim-bad scan-shift scan-shift-bad \
	clock-report clock-report-bad trunk-plan idle-power idle-power-bad idle-breakdown idle-breakdown-bad gate-fit \
	gate-fit-bad power-rules power-rules-bad spare-check spare-check-bad bench-faults bench-faults-bad bench-bounds-bad

# Runs a check's command into a log, shows its verdict, and fails without a PASS line.
# $(1) check name, $(2) log, $(3) command
define check_run
	@mkdir -p $(dir $(2))
	@$(3) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) $(1):|^  [^ ]' $(2) | head -n 20; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS $(1):' $(2); then \
		grep -qE '^(PASS|FAIL) $(1):' $(2) || { echo "FAIL $(1): can't run (status $$status), see $(2)"; tail -n 5 $(2); }; \
		exit 1; \
	fi
endef

# Runs a check on a broken input and passes only on a FAIL verdict of the check itself.
define check_rejects
	@mkdir -p $(dir $(2))
	@$(3) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) $(1):|^  [^ ]' $(2) | head -n 20; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL $(1):' $(2) || grep -q "^FAIL $(1): can't run" $(2); then \
		echo "the $(1) check did not reject the broken input, see $(2)"; exit 1; \
	fi; \
	echo "the $(1) check rejects the broken input"
endef

checks: floorplan-layout gated-share reset-sim scan-shift clock-report idle-power idle-breakdown gate-fit power-rules \
	spare-check

checks-bad: floorplan-layout-bad gated-share-bad reset-sim-bad scan-shift-bad clock-report-bad idle-power-bad idle-breakdown-bad \
	gate-fit-bad power-rules-bad spare-check-bad eco-start-bad

# FLOORPLAN ON THE LAYOUT
# CI's floorplan check on the newest layout: settings, starting utilization, outline and die box, macros,
# keep-outs, pins, chains through the repair's buffers and delay cells, and routing layers.
define floorplan_layout
	@mkdir -p $(dir $(2))
	@PNR_CHECK_DEF=$(1) $(PNR_CHECK) scripts/check_floorplan.tcl > $(2) 2>&1; echo $$? > $(2).status
	@grep -E '^(PASS|FAIL) [a-z_]+:|^  [^ ]' $(2) | sed -E 's/^(PASS|FAIL) /\1 floorplan_/' | head -n 20
	@grep -q '^floorplan check: ' $(2) || { echo "FAIL floorplan: can't run (status $$(cat $(2).status)), see $(2)"; \
		tail -n 5 $(2); }
endef

floorplan-layout: $(CHECKS_DEF) $(PNR_DIR)/1_floorplan.def
	$(call floorplan_layout,$(CHECKS_DEF),$(CHECKS_DIR)/floorplan/check.log)
	@test "$$(cat $(CHECKS_DIR)/floorplan/check.log.status)" = 0 && grep -q '^floorplan check: 0 of ' $(CHECKS_DIR)/floorplan/check.log

# The same layout with a grown die, a turned macro, a pin on the wrong edge, a chain into another clock's
# and a signal wire on TopMetal1
floorplan-layout-bad: $(CHECKS_DEF) $(PNR_DIR)/1_floorplan.def
	@mkdir -p $(CHECKS_DIR)/bad/floorplan
	PNR_BUILD=$(PNR_DIR) PNR_BAD_SOURCE=$(CHECKS_DEF) PNR_BAD_DEF=$(CHECKS_DIR)/bad/floorplan/layout.def \
		openroad -no_init -exit tests/cases/floorplan_bad.tcl > $(CHECKS_DIR)/bad/floorplan/make.log 2>&1 \
		|| { tail -n 5 $(CHECKS_DIR)/bad/floorplan/make.log; exit 1; }
	$(call floorplan_layout,$(CHECKS_DIR)/bad/floorplan/layout.def,$(CHECKS_DIR)/bad/floorplan/check.log)
	@test "$$(cat $(CHECKS_DIR)/bad/floorplan/check.log.status)" != 0 \
		|| { echo "the floorplan check passed a bad layout"; exit 1; }
	@for check in outline macros pins chains layers; do \
		grep -q "^FAIL $$check:" $(CHECKS_DIR)/bad/floorplan/check.log || { echo "no $$check fault found"; exit 1; }; done
	@echo "the floorplan check rejects the bad layout"

# GATED SHARE
gated-share: $(CHECKS_NETLIST)
	$(call check_run,gated_share,$(CHECKS_DIR)/gated_share.log,\
		python3 scripts/gated_share.py $(CHECKS_NETLIST) --top $(SYNTH_TOP) --table $(CHECKS_DIR)/gated_share.txt)

gated-share-bad: $(CHECKS_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bad
	python3 tests/cases/ungated_window.py $(CHECKS_NETLIST) $(CHECKS_DIR)/bad/ungated_window.v
	$(call check_rejects,gated_share,$(CHECKS_DIR)/bad/gated_share.log,\
		python3 scripts/gated_share.py $(CHECKS_DIR)/bad/ungated_window.v --top $(SYNTH_TOP))

# RESET SIMULATION
reset-sim: $(CHECKS_NETLIST)
	$(call check_run,reset_sim,$(CHECKS_DIR)/reset/sim.log,\
		$(CHECKS_SIM) $(CHECKS_NETLIST) $(CHECKS_TESTS)/reset_known_tb.sv --top reset_known_tb $(LEVEL_BENCH_PLUSARGS))

reset-sim-bad: $(CHECKS_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bad
	python3 tests/cases/lost_reset.py $(CHECKS_NETLIST) $(CHECKS_DIR)/bad/lost_reset.v
	$(call check_rejects,reset_sim,$(CHECKS_DIR)/bad/reset_sim.log,\
		$(CHECKS_SIM) $(CHECKS_DIR)/bad/lost_reset.v $(CHECKS_TESTS)/reset_known_tb.sv --top reset_known_tb $(LEVEL_BENCH_PLUSARGS))

# SCAN SHIFT
$(CHECKS_DIR)/scan/chains.f: $(CHECKS_CHAINS) scripts/scan_chain_args.py
	@mkdir -p $(dir $@)
	@python3 scripts/scan_chain_args.py $(CHECKS_CHAINS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

scan-shift: $(CHECKS_NETLIST) $(CHECKS_DIR)/scan/chains.f
	$(call check_run,scan_shift,$(CHECKS_DIR)/scan/sim.log,\
		$(CHECKS_SIM) -f $(CHECKS_DIR)/scan/chains.f $(CHECKS_NETLIST) $(CHECKS_TESTS)/scan_shift_tb.sv --top scan_shift_tb)

scan-shift-bad: $(CHECKS_NETLIST) $(CHECKS_DIR)/scan/chains.f
	@mkdir -p $(CHECKS_DIR)/bad
	python3 tests/cases/broken_chain.py $(CHECKS_CHAINS) $(CHECKS_NETLIST) $(CHECKS_DIR)/bad/broken_chain.v
	$(call check_rejects,scan_shift,$(CHECKS_DIR)/bad/scan_shift.log,\
		$(CHECKS_SIM) -f $(CHECKS_DIR)/scan/chains.f $(CHECKS_DIR)/bad/broken_chain.v $(CHECKS_TESTS)/scan_shift_tb.sv \
		--top scan_shift_tb)

# CLOCK REPORT
# One timer session a corner, then the table of the trunk plan from the three. $(1) layout, $(2) folder,
# $(3) 1 to extract the routed layout, $(4) constraints
define clock_latencies
	@test -n "$(1)" || { echo "FAIL clock_report: can't run: no layout after clock tree synthesis"; exit 1; }
	@mkdir -p $(2)
	@for corner in $(CHECKS_CORNERS); do \
		netlist=$$([ $$corner = slow ] && echo $(2)/clock.v); \
		CLOCK_DEF=$(1) CLOCK_CORNER=$$corner CLOCK_SDC=$(4) CLOCK_EXTRACT=$(3) CLOCK_NETLIST=$$netlist \
		CLOCK_DUMP=$(2)/latency_$$corner.txt timeout $(CHECKS_TIMEOUT) openroad -threads $(CHECKS_THREADS) -no_init -exit \
		scripts/clock_latency.tcl > $(2)/latency_$$corner.log 2>&1 \
		|| { grep '^FAIL' $(2)/latency_$$corner.log || tail -n 5 $(2)/latency_$$corner.log; \
		echo "FAIL clock_report: can't run at $$corner, see $(2)/latency_$$corner.log"; exit 1; }; \
	done
endef

clock-report: $(CHECKS_CLOCK_DEF)
	$(call clock_latencies,$(CHECKS_CLOCK_DEF),$(CHECKS_DIR)/clock,$(CHECKS_CLOCK_EXTRACT),$(CHECKS_SDC))
	$(call check_run,clock_report,$(CHECKS_DIR)/clock/report.log,\
		python3 scripts/clock_report.py $(CHECKS_DIR)/clock/clock.v --top $(SYNTH_TOP) \
		$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_DIR)/clock/latency_$(corner).txt) \
		--table $(CHECKS_DIR)/clock/trunk_plan.txt --rst $(CHECKS_TRUNK_PLAN) $(CLOCK_TARGETS:%=--target %))

# The trunk plan's tables for the specification: latency per region at each corner, gate enables at slow
trunk-plan: clock-report
	@test -s $(CHECKS_TRUNK_PLAN)
	@echo "trunk plan: $(CHECKS_TRUNK_PLAN)"

# Bank 5's leaf buffers swapped for delay cells must fail on skew. That copy is timed on a placement estimate,
# because its wires no longer meet the new cells' pins and its extraction can't be read. Then the routed
# layout, with the event input's bit 24 given 1.5 ns more of input delay, must fail on the ring core gate's
# enable, which that bit reaches through the frame decode.
CLOCK_BAD_DIR := $(CHECKS_DIR)/bad/clock
CLOCK_LATE_GATE := ring.core_gate.gate_cell

clock-report-bad: $(CHECKS_CLOCK_DEF)
	@test -n "$(CHECKS_CLOCK_DEF)" || { echo "no layout after clock tree synthesis"; exit 1; }
	@mkdir -p $(CLOCK_BAD_DIR)
	CLOCK_BAD_SOURCE=$(CHECKS_CLOCK_DEF) CLOCK_BAD_DEF=$(CLOCK_BAD_DIR)/slow_leaf.def \
		CLOCK_BAD_NETLIST=$(CLOCK_BAD_DIR)/slow_leaf.v openroad -no_init -exit tests/cases/slow_clock_leaf.tcl \
		> $(CLOCK_BAD_DIR)/make.log 2>&1 || { tail -n 5 $(CLOCK_BAD_DIR)/make.log; exit 1; }
	$(call clock_latencies,$(CLOCK_BAD_DIR)/slow_leaf.def,$(CLOCK_BAD_DIR),,$(CHECKS_SDC))
	$(call check_rejects,clock_report,$(CLOCK_BAD_DIR)/report.log,\
		python3 scripts/clock_report.py $(CLOCK_BAD_DIR)/clock.v --top $(SYNTH_TOP) \
		$(foreach corner,$(CHECKS_CORNERS),$(CLOCK_BAD_DIR)/latency_$(corner).txt) $(CLOCK_TARGETS:%=--target %))
	$(call clock_latencies,$(CHECKS_CLOCK_DEF),$(CLOCK_BAD_DIR)/late_enable,$(CHECKS_CLOCK_EXTRACT),tests/cases/late_event_bit.sdc)
	$(call check_rejects,clock_report,$(CLOCK_BAD_DIR)/late_enable/report.log,\
		python3 scripts/clock_report.py $(CLOCK_BAD_DIR)/late_enable/clock.v --top $(SYNTH_TOP) \
		$(foreach corner,$(CHECKS_CORNERS),$(CLOCK_BAD_DIR)/late_enable/latency_$(corner).txt) $(CLOCK_TARGETS:%=--target %))
	@grep -q '^  $(CLOCK_LATE_GATE) at slow: -' $(CLOCK_BAD_DIR)/late_enable/report.log \
		|| { echo "the clock report does not name $(CLOCK_LATE_GATE) late, see $(CLOCK_BAD_DIR)/late_enable/report.log"; exit 1; }
	@echo "the clock report names $(CLOCK_LATE_GATE) late"

# IDLE POWER
# The workload run on the netlist gives the activity. Its FIGURE lines bound the two windows, which
# become one activity file each, and the timer weighs them on the layout.
define power_run
	@mkdir -p $(2)
	@$(CHECKS_SIM) $(1) $(CHECKS_BENCH) $(CHECKS_TESTS)/power_dump.sv --top icr_tb --top power_dump \
		+test=workload $(LEVEL_BENCH_PLUSARGS) +vcd=$(2)/workload.vcd > $(2)/workload.log 2>&1 \
		|| { tail -n 5 $(2)/workload.log; echo "FAIL idle_power: can't run the workload, see $(2)/workload.log"; exit 1; }
endef

define power_windows
	@python3 scripts/vcd_windows.py $(2)/workload.vcd --scope icr_tb.dut --netlist $(1) --log $(3) \
		--window full=full_start_ns:full_end_ns:$(2)/full.saif --window idle=idle_start_ns:idle_end_ns:$(2)/idle.saif
	@rm -f $(2)/workload.vcd
endef

define power_command
POWER_DEF=$(CHECKS_DEF) POWER_SDC=$(CHECKS_SDC) POWER_SPEF=$(CHECKS_SPEF) POWER_FULL=$(1)/full.saif \
	POWER_IDLE=$(1)/idle.saif timeout $(CHECKS_TIMEOUT) openroad -no_init -exit scripts/idle_power.tcl
endef

idle-power: $(CHECKS_NETLIST) $(CHECKS_DEF)
	$(call power_run,$(CHECKS_NETLIST),$(CHECKS_DIR)/power)
	$(call power_windows,$(CHECKS_NETLIST),$(CHECKS_DIR)/power,$(CHECKS_DIR)/power/workload.log)
	$(call check_run,idle_power,$(CHECKS_DIR)/power/power.log,$(call power_command,$(CHECKS_DIR)/power))

# The same run, with an idle window that a broken log lays over the full-load stretch
idle-power-bad: $(CHECKS_NETLIST) $(CHECKS_DEF)
	$(call power_run,$(CHECKS_NETLIST),$(CHECKS_DIR)/bad/power)
	python3 tests/cases/busy_idle.py $(CHECKS_DIR)/bad/power/workload.log $(CHECKS_DIR)/bad/power/busy_idle.log
	$(call power_windows,$(CHECKS_NETLIST),$(CHECKS_DIR)/bad/power,$(CHECKS_DIR)/bad/power/busy_idle.log)
	$(call check_rejects,idle_power,$(CHECKS_DIR)/bad/power/power.log,$(call power_command,$(CHECKS_DIR)/bad/power))

# IDLE POWER BY UNIT AND KIND
# The idle check's two windows weighed cell by cell, at the typical corner with the check's parasitics and
# at the slow corner with the slow extraction, then summed by unit and kind. The cells must add up to the
# totals in the idle check's log, so make idle-power runs first. A report for the chip's budget: it is not
# part of make checks.
BREAKDOWN_DIR = $(CHECKS_DIR)/power/breakdown
BREAKDOWN_SLOW_SPEF ?= $(HANDOFF_DIR)/$(HANDOFF_TOP)_slow_1p08V_125C.spef

# $(1) corner, $(2) SPEF, $(3) folder of the activity files, $(4) output folder
define breakdown_session
BREAKDOWN_DEF=$(CHECKS_DEF) BREAKDOWN_SDC=$(CHECKS_SDC) BREAKDOWN_SPEF=$(2) BREAKDOWN_FULL=$(3)/full.saif \
	BREAKDOWN_IDLE=$(3)/idle.saif BREAKDOWN_CORNER=$(1) BREAKDOWN_OUT=$(4)/$(1).txt timeout $(CHECKS_TIMEOUT) \
	openroad -threads $(CHECKS_THREADS) -no_init -exit scripts/idle_breakdown.tcl
endef

define breakdown_cells
	@mkdir -p $(4)
	@$(call breakdown_session,$(1),$(2),$(3),$(4)) > $(4)/$(1).log 2>&1 \
		|| { grep '^FAIL' $(4)/$(1).log || tail -n 5 $(4)/$(1).log; \
		echo "FAIL idle_breakdown: can't run at $(1), see $(4)/$(1).log"; exit 1; }
	@grep -E '^(full|idle) window at' $(4)/$(1).log
endef

# $(1) folder of the activity files, $(2) folder of the cell figures, $(3) corners
define breakdown_command
python3 scripts/idle_breakdown.py $(CHECKS_NETLIST) --top $(SYNTH_TOP) $(foreach corner,$(3),--power $(corner)=$(2)/$(corner).txt) \
	--full $(1)/full.saif --idle $(1)/idle.saif --check-log $(CHECKS_DIR)/power/power.log --table $(2)/tables.txt
endef

idle-breakdown: $(CHECKS_NETLIST) $(CHECKS_DEF)
	$(call breakdown_cells,typ,$(CHECKS_SPEF),$(CHECKS_DIR)/power,$(BREAKDOWN_DIR))
	$(call breakdown_cells,slow,$(BREAKDOWN_SLOW_SPEF),$(CHECKS_DIR)/power,$(BREAKDOWN_DIR))
	$(call check_run,idle_breakdown,$(BREAKDOWN_DIR)/breakdown.log,\
		$(call breakdown_command,$(CHECKS_DIR)/power,$(BREAKDOWN_DIR),typ slow))

# An idle window with every toggle count doubled no longer adds up to the check's totals. A missing window
# and a window cut by a broken line must stop the breakdown as unable to run.
BREAKDOWN_BAD := $(CHECKS_DIR)/bad/breakdown

# $(1) name, $(2) command
define breakdown_refuses
	@$(2) > $(BREAKDOWN_BAD)/$(1).log 2>&1; status=$$?; grep '^FAIL idle_breakdown' $(BREAKDOWN_BAD)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL idle_breakdown: can't run" $(BREAKDOWN_BAD)/$(1).log; then \
		echo "the breakdown ran on the $(1) input, see $(BREAKDOWN_BAD)/$(1).log"; exit 1; fi
endef

idle-breakdown-bad: $(CHECKS_NETLIST) $(CHECKS_DEF)
	@mkdir -p $(BREAKDOWN_BAD)/doubled $(BREAKDOWN_BAD)/missing $(BREAKDOWN_BAD)/garbled
	python3 tests/cases/corrupt_activity.py doubled $(CHECKS_DIR)/power/idle.saif $(BREAKDOWN_BAD)/doubled/idle.saif
	cp $(CHECKS_DIR)/power/full.saif $(BREAKDOWN_BAD)/doubled/full.saif
	$(call breakdown_cells,typ,$(CHECKS_SPEF),$(BREAKDOWN_BAD)/doubled,$(BREAKDOWN_BAD)/doubled)
	$(call check_rejects,idle_breakdown,$(BREAKDOWN_BAD)/doubled/breakdown.log,\
		$(call breakdown_command,$(BREAKDOWN_BAD)/doubled,$(BREAKDOWN_BAD)/doubled,typ))
	cp $(CHECKS_DIR)/power/full.saif $(BREAKDOWN_BAD)/missing/full.saif
	rm -f $(BREAKDOWN_BAD)/missing/idle.saif
	$(call breakdown_refuses,missing,\
		$(call breakdown_session,typ,$(CHECKS_SPEF),$(BREAKDOWN_BAD)/missing,$(BREAKDOWN_BAD)/missing))
	$(call breakdown_refuses,missing_tables,\
		$(call breakdown_command,$(BREAKDOWN_BAD)/missing,$(BREAKDOWN_BAD)/doubled,typ))
	python3 tests/cases/corrupt_activity.py garbled $(CHECKS_DIR)/power/idle.saif $(BREAKDOWN_BAD)/garbled/idle.saif
	cp $(CHECKS_DIR)/power/full.saif $(BREAKDOWN_BAD)/garbled/full.saif
	$(call breakdown_refuses,garbled,\
		$(call breakdown_session,typ,$(CHECKS_SPEF),$(BREAKDOWN_BAD)/garbled,$(BREAKDOWN_BAD)/garbled))
	$(call breakdown_refuses,garbled_tables,\
		$(call breakdown_command,$(BREAKDOWN_BAD)/garbled,$(BREAKDOWN_BAD)/doubled,typ))
	@echo "the breakdown rejects a changed window and refuses a missing or broken one"

# GATE FIT
# The idle check's two windows, gate by gate: the share of cycles in which each clock gate is open, the share
# of its flops' edges that change no state, and the clock power below the gate that those edges take, at the
# typical corner. It has no target. It fails when a count does not add up (a gate passing more edges than it
# gets, a nested gate opening more or less often than its enable and its parent allow, a flop changing more
# often than it is clocked) or the totals miss the idle check's, so make idle-power runs first.
FIT_DIR = $(CHECKS_DIR)/gate_fit

# $(1) folder of the activity files, $(2) output folder
define fit_session
FIT_DEF=$(CHECKS_DEF) FIT_SDC=$(CHECKS_SDC) FIT_SPEF=$(CHECKS_SPEF) FIT_FULL=$(1)/full.saif FIT_IDLE=$(1)/idle.saif \
	FIT_OUT=$(2)/typ.txt timeout $(CHECKS_TIMEOUT) openroad -threads $(CHECKS_THREADS) -no_init -exit scripts/gate_fit.tcl
endef

define fit_cells
	@mkdir -p $(2)
	@$(call fit_session,$(1),$(2)) > $(2)/session.log 2>&1 \
		|| { grep '^FAIL' $(2)/session.log || tail -n 5 $(2)/session.log; \
		echo "FAIL gate_fit: can't run the timer, see $(2)/session.log"; exit 1; }
	@grep -E '^(full|idle) window:' $(2)/session.log
endef

# $(1) folder of the activity files, $(2) folder of the cell figures
define fit_command
python3 scripts/gate_fit.py $(CHECKS_NETLIST) --top $(SYNTH_TOP) --power $(2)/typ.txt --full $(1)/full.saif \
	--idle $(1)/idle.saif --check-log $(CHECKS_DIR)/power/power.log --table $(2)/table.txt
endef

gate-fit: $(CHECKS_NETLIST) $(CHECKS_DEF)
	$(call fit_cells,$(CHECKS_DIR)/power,$(FIT_DIR))
	$(call check_run,gate_fit,$(FIT_DIR)/gate_fit.log,$(call fit_command,$(CHECKS_DIR)/power,$(FIT_DIR)))
	@echo "gate fit table: $(FIT_DIR)/table.txt"

# A full window with one flop changing more often than it is clocked and an idle window with one gate passing
# more edges than it gets must fail. So must a full window in which a nested gate opens more often than its
# enable is high and an idle window in which a nested gate stays shut under an open parent with its enable
# high. A window without one gate's enable, and a missing window, must stop the check as unable to run.
FIT_BAD := $(CHECKS_DIR)/bad/gate_fit

# $(1) name, $(2) command
define fit_refuses
	@$(2) > $(FIT_BAD)/$(1).log 2>&1; status=$$?; grep '^FAIL gate_fit' $(FIT_BAD)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL gate_fit: can't run" $(FIT_BAD)/$(1).log; then \
		echo "the gate fit ran on the $(1) input, see $(FIT_BAD)/$(1).log"; exit 1; fi
endef

gate-fit-bad: $(CHECKS_NETLIST) $(CHECKS_DEF)
	@mkdir -p $(FIT_BAD)/counts $(FIT_BAD)/no_enable $(FIT_BAD)/missing
	python3 tests/cases/gate_fit_activity.py flop_over $(CHECKS_DIR)/power/full.saif $(FIT_BAD)/counts/full.saif
	python3 tests/cases/gate_fit_activity.py gate_over $(CHECKS_DIR)/power/idle.saif $(FIT_BAD)/counts/idle.saif
	$(call fit_cells,$(FIT_BAD)/counts,$(FIT_BAD)/counts)
	$(call check_rejects,gate_fit,$(FIT_BAD)/counts/gate_fit.log,$(call fit_command,$(FIT_BAD)/counts,$(FIT_BAD)/counts))
	@grep -qE '^  full: flop .* changes [0-9]+ times in [0-9]+ clock edges' $(FIT_BAD)/counts/gate_fit.log \
		|| { echo "no flop fault found"; exit 1; }
	@grep -qE '^  idle: gate .* passes [0-9]+ clock toggles of [0-9]+' $(FIT_BAD)/counts/gate_fit.log \
		|| { echo "no gate fault found"; exit 1; }
	@mkdir -p $(FIT_BAD)/nested
	python3 tests/cases/gate_fit_activity.py nested_over $(CHECKS_DIR)/power/full.saif $(FIT_BAD)/nested/full.saif
	python3 tests/cases/gate_fit_activity.py nested_under $(CHECKS_DIR)/power/idle.saif $(FIT_BAD)/nested/idle.saif
	$(call fit_cells,$(FIT_BAD)/nested,$(FIT_BAD)/nested)
	$(call check_rejects,gate_fit,$(FIT_BAD)/nested/gate_fit.log,$(call fit_command,$(FIT_BAD)/nested,$(FIT_BAD)/nested))
	@grep -qE '^  full: nested gate .* opens [0-9]+ times, more than its enable high for' $(FIT_BAD)/nested/gate_fit.log \
		|| { echo "no nested gate opening too often found"; exit 1; }
	@grep -qE '^  idle: nested gate .* opens [0-9]+ times, fewer than its enable high for' $(FIT_BAD)/nested/gate_fit.log \
		|| { echo "no nested gate opening too seldom found"; exit 1; }
	python3 tests/cases/gate_fit_activity.py no_enable $(CHECKS_DIR)/power/full.saif $(FIT_BAD)/no_enable/full.saif
	cp $(CHECKS_DIR)/power/idle.saif $(FIT_BAD)/no_enable/idle.saif
	$(call fit_refuses,no_enable,$(call fit_command,$(FIT_BAD)/no_enable,$(FIT_BAD)/counts))
	cp $(CHECKS_DIR)/power/full.saif $(FIT_BAD)/missing/full.saif
	rm -f $(FIT_BAD)/missing/idle.saif
	$(call fit_refuses,missing,$(call fit_session,$(FIT_BAD)/missing,$(FIT_BAD)/missing))
	$(call fit_refuses,missing_tables,$(call fit_command,$(FIT_BAD)/missing,$(FIT_BAD)/counts))
	@echo "the gate fit rejects the broken counts and nested gates and refuses a window without an enable or a missing window"

# POWER RULES
# The testbench's runs on the RTL with the rules of tests/icr_power_rules.sv bound in, and with the
# testbench's own RTL checks (reset release and the slot order of every ring) turned on by
# ICR_RTL_CHECKS. They read signals inside the design, which the sign-off bench may not, so they run
# here and not in it.
POWER_RULES_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECKS_SOURCE)/design.json'))['files']))")

# $(1) RTL files, $(2) log folder
define power_rules_sim
timeout $(CHECKS_TIMEOUT) python3 scripts/power_rules.py --design $(CHECKS_SOURCE)/design.json --logs $(2) \
	-- poppy sim $(CHECKS_MODELS) -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) -DICR_RTL_CHECKS \
	--top icr_tb $(1) $(CHECKS_BENCH) $(CHECKS_TESTS)/icr_power_rules.sv
endef

# The break is made in a copy of the RTL that the rules run on, the level's or the ECO's copy where
# there is one. Every file of the design must come from that folder, or the simulation would mix the
# broken copy with unbroken files. A rejection counts only if a run shows the message of the rule that
# the break is aimed at, since most breaks also upset the testbench.
POWER_RULES_RTL_DIR := $(patsubst ./%,%,$(CHECKS_SOURCE)/rtl)

# $(1) name of the break
define power_rules_reject
	@test -z "$(filter-out $(POWER_RULES_RTL_DIR)/%,$(POWER_RULES_RTL))" \
		|| { echo "design files outside $(POWER_RULES_RTL_DIR): $(filter-out $(POWER_RULES_RTL_DIR)/%,$(POWER_RULES_RTL))"; exit 1; }
	python3 tests/cases/power_rule_breaks.py $(1) $(POWER_RULES_RTL_DIR) $(CHECKS_DIR)/bad/rules/$(1)/rtl
	$(call check_rejects,power_rules,$(CHECKS_DIR)/bad/rules/$(1)/rules.log,\
		$(call power_rules_sim,$(patsubst $(POWER_RULES_RTL_DIR)/%,$(CHECKS_DIR)/bad/rules/$(1)/rtl/%,$(POWER_RULES_RTL)),\
		$(CHECKS_DIR)/bad/rules/$(1)))
	@python3 tests/cases/power_rule_breaks.py --seen $(1) $(CHECKS_DIR)/bad/rules/$(1)
endef

power-rules: $(LEVEL_PREPARE)
	$(call check_run,power_rules,$(CHECKS_DIR)/rules/rules.log,\
		$(call power_rules_sim,$(POWER_RULES_RTL),$(CHECKS_DIR)/rules))

power-rules-bad: $(LEVEL_PREPARE)
	$(call power_rules_reject,marker_load)
	$(call power_rules_reject,retire_gate)
	$(call power_rules_reject,empty_write)
	$(call power_rules_reject,bank_gate)
	$(call power_rules_reject,link_gate)
	$(call power_rules_reject,release_early)
	$(call power_rules_reject,slot_gap)
	$(call power_rules_reject,bank_control_open)
	$(call power_rules_reject,bank_data_open)
	$(call power_rules_reject,bank_phase_open)
	$(call power_rules_reject,retire_pending_open)
	$(call power_rules_reject,retire_queue_open)
	$(call power_rules_reject,rowbuf_slot_open)
	$(call power_rules_reject,fifo_discard_open)
	$(call power_rules_reject,fifo_spare_open)
	$(call power_rules_reject,input_skid_open)
	$(call power_rules_reject,input_row_open)
	$(call power_rules_reject,port_open)
	$(call power_rules_reject,merges_open)
	$(call power_rules_reject,rehits_open)
	$(call power_rules_reject,overflows_open)
	$(call power_rules_reject,discards_open)
	$(call power_rules_reject,bank_control_shut)
	$(call power_rules_reject,bank_data_shut)
	$(call power_rules_reject,bank_phase_shut)
	$(call power_rules_reject,retire_pending_shut)
	$(call power_rules_reject,retire_queue_shut)
	$(call power_rules_reject,rowbuf_slot_shut)
	$(call power_rules_reject,fifo_discard_shut)
	$(call power_rules_reject,fifo_spare_shut)
	$(call power_rules_reject,input_skid_shut)
	$(call power_rules_reject,input_row_shut)
	$(call power_rules_reject,merges_shut)
	$(call power_rules_reject,rehits_shut)
	$(call power_rules_reject,overflows_shut)
	$(call power_rules_reject,discards_shut)
	$(call power_rules_reject,port_gate_no_skid)
	$(call power_rules_reject,port_load_no_skid)
	$(call power_rules_reject,gather_missed)
	$(call power_rules_reject,pick_missed)
	$(call power_rules_reject,written_missed)
	$(call power_rules_reject,capture_missed)
	$(call power_rules_reject,write_data_missed)
	$(call power_rules_reject,payload_neighbor)

# BANK READ AND EARLY ENABLES
# A level whose power rules check the bank read and its early registered enables names broken copies of its RTL in
# BANK_READ_BAD, each a patch tests/cases/LEVEL/NAME.patch, with the message of the check that it is aimed at in
# BANK_READ_MESSAGE_NAME. The power rules run on each copy must fail, and at least one run must show that message.
BANK_READ_BAD ?=
BANK_READ_BAD_DIR := $(CHECKS_DIR)/bad/bank_read

# $(1) name of the broken copy
define bank_read_reject
	@test -n "$(BANK_READ_MESSAGE_$(1))" || { echo "no message named for $(1) (BANK_READ_MESSAGE_$(1))"; exit 1; }
	@test -z "$(filter-out $(POWER_RULES_RTL_DIR)/%,$(POWER_RULES_RTL))" \
		|| { echo "design files outside $(POWER_RULES_RTL_DIR): $(filter-out $(POWER_RULES_RTL_DIR)/%,$(POWER_RULES_RTL))"; exit 1; }
	@rm -rf $(BANK_READ_BAD_DIR)/$(1) && mkdir -p $(BANK_READ_BAD_DIR)/$(1) \
		&& cp -r $(POWER_RULES_RTL_DIR) $(BANK_READ_BAD_DIR)/$(1)/rtl
	@patch -p1 -s -d $(BANK_READ_BAD_DIR)/$(1) --no-backup-if-mismatch < tests/cases/$(LEVEL)/$(1).patch \
		|| { echo "tests/cases/$(LEVEL)/$(1).patch does not apply to the level's RTL"; exit 1; }
	$(call check_rejects,power_rules,$(BANK_READ_BAD_DIR)/$(1)/rules.log,\
		$(call power_rules_sim,$(patsubst $(POWER_RULES_RTL_DIR)/%,$(BANK_READ_BAD_DIR)/$(1)/rtl/%,$(POWER_RULES_RTL)),\
		$(BANK_READ_BAD_DIR)/$(1)))
	@runs=$$(ls $(BANK_READ_BAD_DIR)/$(1)/test_*.log | wc -l); \
	hits=$$(grep -l "$(BANK_READ_MESSAGE_$(1))" $(BANK_READ_BAD_DIR)/$(1)/test_*.log | wc -l); \
	test "$$hits" -gt 0 || { echo "$(1): no run of $$runs shows \"$(BANK_READ_MESSAGE_$(1))\""; exit 1; }; \
	echo "$(1): $$hits of $$runs runs show \"$(BANK_READ_MESSAGE_$(1))\""
endef

.PHONY: bank-read-bad $(BANK_READ_BAD:%=bank-read-bad-%)
ifneq ($(BANK_READ_BAD),)
bank-read-bad: $(BANK_READ_BAD:%=bank-read-bad-%)
	@echo "the power rules reject every broken copy: $(BANK_READ_BAD)"

$(BANK_READ_BAD:%=bank-read-bad-%): bank-read-bad-%: $(LEVEL_PREPARE)
	$(call bank_read_reject,$*)
else
bank-read-bad:
	@echo "LEVEL=$(LEVEL) names no broken copies for the bank read check (BANK_READ_BAD)"; exit 1
endif

# BENCH FAULTS
# The testbench on copies of the RTL with one fault each (tests/cases/bench_faults.py), each caught by the run
# that guards against it. The bad case gives the script a change that alters no function, which it must report
# as missed.
BENCH_FAULTS = timeout $(CHECKS_TIMEOUT) python3 tests/cases/bench_faults.py --source $(CHECKS_SOURCE) \
	--design $(CHECKS_SOURCE)/design.json --out $(2) $(1) -- poppy sim $(CHECKS_MODELS) -nospecify --timescale 1ns/1ps \
	--threads $(CHECKS_THREADS) --top icr_tb

bench-faults: $(LEVEL_PREPARE)
	$(call check_run,bench_faults,$(CHECKS_DIR)/bench_faults/faults.log,$(call BENCH_FAULTS,,$(CHECKS_DIR)/bench_faults))

bench-faults-bad: $(LEVEL_PREPARE)
	$(call check_rejects,bench_faults,$(CHECKS_DIR)/bad/bench_faults/faults.log,\
		$(call BENCH_FAULTS,--faults harmless,$(CHECKS_DIR)/bad/bench_faults))

# BENCH BOUNDS
# The testbench with wrong periods fed into its clock-ratio figures (tests/cases/bench_bounds.py), while the
# clocks keep theirs. Each run must fail on the check that its figure guards. The control case derives the
# figures from the clocks, and the script must report it as not failing.
BENCH_BOUNDS = timeout $(CHECKS_TIMEOUT) python3 tests/cases/bench_bounds.py --design $(CHECKS_SOURCE)/design.json \
	--out $(2) $(1) -- poppy sim $(CHECKS_MODELS) -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) --top icr_tb

bench-bounds-bad: $(LEVEL_PREPARE)
	$(call check_run,bench_bounds,$(CHECKS_DIR)/bad/bench_bounds/bounds.log,$(call BENCH_BOUNDS,,$(CHECKS_DIR)/bad/bench_bounds))
	$(call check_rejects,bench_bounds,$(CHECKS_DIR)/bad/bench_bounds/control.log,\
		$(call BENCH_BOUNDS,--cases control,$(CHECKS_DIR)/bad/bench_bounds/control))

# SPARES
# The spare groups of the layout: names, contents, placement, reach, connections, a flop on every
# clock of the chains, and the spares in use against those that an ECO's description lists. The
# release's own layout is checked without a description. $(1) layout, $(2) description
CHECKS_ECO_DESCRIPTION ?=

define spare_check
PNR_BUILD=$(PNR_DIR) SPARE_DEF=$(1) SPARE_FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def \
	SPARE_GROUPS=$(PNR_DIR)/spare_groups.txt SPARE_ECO_DESCRIPTION=$(2) timeout $(CHECKS_TIMEOUT) \
	openroad -no_init -exit scripts/check_spares.tcl
endef

spare-check: $(CHECKS_DEF) $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/spare_groups.txt
	$(call check_run,spares,$(CHECKS_DIR)/spares/check.log,$(call spare_check,$(CHECKS_DEF),$(CHECKS_ECO_DESCRIPTION)))

# The same layout with one group removed, a gate moved away and left unplaced, an input cut from its
# tie and a diode taken out. Then a copy with a spare buffer and flop wired in as an ECO would wire
# them: the check must name the buffer without a description and with one that lists another spare,
# and must pass with the change's own description.
SPARE_REWIRED := $(CHECKS_DIR)/bad/spares/rewired

spare-check-bad: $(CHECKS_DEF) $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/spare_groups.txt
	@mkdir -p $(CHECKS_DIR)/bad/spares
	PNR_BUILD=$(PNR_DIR) SPARE_BAD_SOURCE=$(CHECKS_DEF) SPARE_BAD_DEF=$(CHECKS_DIR)/bad/spares/faults.def \
		openroad -no_init -exit tests/cases/spare_faults.tcl > $(CHECKS_DIR)/bad/spares/make.log 2>&1 \
		|| { tail -n 5 $(CHECKS_DIR)/bad/spares/make.log; exit 1; }
	$(call check_rejects,spares,$(CHECKS_DIR)/bad/spares/check.log,\
		$(call spare_check,$(CHECKS_DIR)/bad/spares/faults.def,))
	@for item in groups placement reach connections; do \
		grep -q "^FAIL spares: $$item:" $(CHECKS_DIR)/bad/spares/check.log || { echo "no $$item fault found"; exit 1; }; \
	done
	@mkdir -p $(SPARE_REWIRED)
	PNR_BUILD=$(PNR_DIR) SPARE_BAD_SOURCE=$(CHECKS_DEF) SPARE_REWIRED_DIR=$(SPARE_REWIRED) \
		openroad -no_init -exit tests/cases/spare_rewired.tcl > $(SPARE_REWIRED)/make.log 2>&1 \
		|| { tail -n 5 $(SPARE_REWIRED)/make.log; exit 1; }
	@grep '^REWIRED' $(SPARE_REWIRED)/make.log
	$(call check_rejects,spares,$(SPARE_REWIRED)/unlisted.log,$(call spare_check,$(SPARE_REWIRED)/rewired.def,))
	$(call check_rejects,spares,$(SPARE_REWIRED)/other.log,\
		$(call spare_check,$(SPARE_REWIRED)/rewired.def,$(SPARE_REWIRED)/other.tcl))
	@for case in unlisted other; do \
		grep -q '^  spare_07_buf is wired into the design' $(SPARE_REWIRED)/$$case.log \
		|| { echo "the spare check does not name spare_07_buf in the $$case case"; exit 1; }; \
	done
	$(call check_run,spares,$(SPARE_REWIRED)/listed.log,\
		$(call spare_check,$(SPARE_REWIRED)/rewired.def,$(SPARE_REWIRED)/listed.tcl))
