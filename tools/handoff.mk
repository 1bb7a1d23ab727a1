# HAND-OFF VIEWS
# What chip integration takes of the routed block: its GDS, a LEF abstract, a Liberty view and the SPEF of
# each corner, the netlist and the SDC of each mode. Each view has a stamp with the hash of its inputs, which
# is rewritten only when they change, so a view is rebuilt on content alone, as the layout stages are. The
# views are then read back in fresh sessions and held to the RTL's ports.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_SOURCE ?= $(PNR_DIR)/final
HANDOFF_DATABASE := $(HANDOFF_SOURCE).odb
HANDOFF_TOP := $(SYNTH_TOP)
# The constraints of each mode, which every level shares
HANDOFF_MODE_SDC := constraints/$(LEVEL_CONSTRAINTS)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_VIEW_MODE := func
HANDOFF_SETUP := flow/handoff_setup.tcl $(PNR_COMMON)
HANDOFF_KIT := $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/lef/sg13g2_tech.lef
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_DATABASE_STAMP := $(HANDOFF_STAMPS)/database.hash
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_RUN = PNR_BUILD=$(PNR_DIR) HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	laypnr -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_TIMER = PNR_BUILD=$(PNR_DIR) openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_READ = HANDOFF_PORTS=$(HANDOFF_WORK)/ports.json $(HANDOFF_TIMER) flow/handoff_readback.tcl

HANDOFF_GDS := $(HANDOFF_DIR)/$(HANDOFF_TOP).gds
HANDOFF_LEF := $(HANDOFF_DIR)/$(HANDOFF_TOP).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(HANDOFF_TOP).v
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDC)
HANDOFF_CHECKED := $(HANDOFF_DIR)/readback.txt

.PHONY: handoff handoff-hash handoff-bad

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKED)
	@for view in $(HANDOFF_VIEWS); do printf 'VIEW %-48s %12d bytes\n' $$view $$(stat -c %s $$view); done

# view stamp, inputs
define handoff_stamp
$(HANDOFF_STAMPS)/$(strip $(1)).hash: $(2) handoff-hash
	@mkdir -p $$(@D)
	@{ $(PNR_TOOL); sha256sum $(sort $(2)) | cut -d " " -f 1; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# view, stamp, script, environment, session (the layout tool unless given)
define handoff_session
$(strip $(1)): $(HANDOFF_STAMPS)/$(strip $(2)).hash
	@echo "hand-off view $$(notdir $$@)"
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@$(4) $(or $(5),$(HANDOFF_RUN)) flow/$(strip $(3)).tcl > $(HANDOFF_LOGS)/$(strip $(2)).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/$(strip $(2)).log; rm -f $$@; exit 1; }
	@grep -E '^(SPEF|LIBERTY|LEF|SDC|VIAS) ' $(HANDOFF_LOGS)/$(strip $(2)).log
endef

# The routed database is hashed once, and the views take its stamp.
$(eval $(call handoff_stamp,database,$(HANDOFF_DATABASE)))

# COPIES
$(eval $(call handoff_stamp,gds,$(HANDOFF_SOURCE).gds))
$(eval $(call handoff_stamp,netlist,$(HANDOFF_SOURCE).v))

$(HANDOFF_GDS): $(HANDOFF_STAMPS)/gds.hash
	cp $(HANDOFF_SOURCE).gds $@.new && mv $@.new $@

$(HANDOFF_NETLIST): $(HANDOFF_STAMPS)/netlist.hash
	cp $(HANDOFF_SOURCE).v $@.new && mv $@.new $@

# CONSTRAINTS
# One file a mode and corner, with its shared parts written in and the port budgets counted from the
# mean clock arrival that the netlist and that corner's SPEF give. The functional mode also gives the
# copy without drivers that the timing views are written from.
HANDOFF_VIEW_SDC = $(HANDOFF_WORK)/$(HANDOFF_TOP)_$(HANDOFF_VIEW_MODE)_$(1)_views.sdc

# mode, corner
define handoff_constraints
$(eval $(call handoff_stamp,sdc_$(1)_$(2),$(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(2).spef \
	$(wildcard constraints/*.sdc) flow/handoff_sdc.tcl $(HANDOFF_SETUP)))
$(eval $(call handoff_session,$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1)_$(2).sdc,sdc_$(1)_$(2),handoff_sdc,\
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC_SOURCE=$(HANDOFF_MODE_SDC)_$(1).sdc HANDOFF_SDC=$$@ \
	HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(2).spef \
	HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$(HANDOFF_TOP)_$(1)_$(2)_views.sdc,$(HANDOFF_TIMER)))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(mode),$(corner)))))

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_VIEW_SDC,$(corner)): \
	$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_VIEW_MODE)_$(corner).sdc ; @test -s $$@))

# PARASITICS AND TIMING VIEWS
# One session a corner for each, with that corner's libraries alone.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_stamp,spef_$(corner),\
	$(HANDOFF_DATABASE_STAMP) $(HANDOFF_KIT) flow/handoff_spef.tcl $(HANDOFF_SETUP))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).spef,\
	spef_$(corner),handoff_spef,HANDOFF_CORNER=$(corner) HANDOFF_SPEF=$$@)))

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_stamp,liberty_$(corner),\
	$(HANDOFF_DATABASE_STAMP) $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).spef $(call HANDOFF_VIEW_SDC,$(corner)) \
	flow/handoff_liberty.tcl $(HANDOFF_SETUP))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).lib,\
	liberty_$(corner),handoff_liberty,HANDOFF_CORNER=$(corner) HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).spef \
	HANDOFF_VIEW_SDC=$(call HANDOFF_VIEW_SDC,$(corner)) HANDOFF_LIBERTY=$$@)))

# ABSTRACT
$(eval $(call handoff_stamp,lef,$(HANDOFF_DATABASE_STAMP) flow/handoff_lef.tcl $(HANDOFF_SETUP)))
$(eval $(call handoff_session,$(HANDOFF_LEF),lef,handoff_lef,HANDOFF_LEF=$$@))

# RTL PORTS
# The top module's ports as elaboration of the RTL sees them, with the kit's cells and memories as boxes
$(eval $(call handoff_stamp,ports,$(SYNTH_DESIGN) $(SYNTH_RTL) $(EQUIV_LIBS)))

$(HANDOFF_WORK)/ports.json: $(HANDOFF_STAMPS)/ports.hash
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@yosys -q -l $(HANDOFF_LOGS)/ports.log -p "read_liberty -lib $(EQUIV_LIBS); \
		read_slang --extern-modules $(SYNTH_RTL) --top $(HANDOFF_TOP); \
		delete $(HANDOFF_TOP)/c:* $(HANDOFF_TOP)/p:*; opt_clean -purge $(HANDOFF_TOP); \
		select $(HANDOFF_TOP); write_json -selected $@.new" \
		|| { tail -n 20 $(HANDOFF_LOGS)/ports.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# READ BACK
# Each view in a fresh session: the abstract with the technology alone, the netlist linked with every SPEF
# read onto it, and each timing view alone and then timed in a design that holds only the block. The
# corners must then come out in order. Each SDC must stand alone, and time every data port of the netlist
# as the project's constraints do with the sign-off helper, in a session of each on the same netlist and
# SPEF. Every session must pass, and one that can't run fails.
HANDOFF_FIGURES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/figures_$(corner).txt)
HANDOFF_SLACK_DIR := $(HANDOFF_WORK)/slacks
HANDOFF_SLACKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach kind,handoff project,\
	$(HANDOFF_SLACK_DIR)/$(kind)_$(mode)_$(corner).txt)))
HANDOFF_MATCH := $(HANDOFF_DIR)/sdc_match.txt

define handoff_newline


endef

# check, log, environment, file of verdicts
define handoff_read
	@$(3) HANDOFF_CHECK=$(1) $(HANDOFF_READ) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(2) | tee -a $(4); \
	if [ $$status -ne 0 ] || grep -q '^FAIL ' $(2) || ! grep -q '^PASS ' $(2); then \
		grep -q -E '^FAIL ' $(2) || { echo "FAIL $(1): can't run (status $$status), see $(2)"; tail -n 5 $(2); }; \
		exit 1; \
	fi
endef

# Port slacks of one mode and corner: SDC, mode, corner, reading, dump, environment
define handoff_slack_session
	@mkdir -p $(dir $(5))
	@$(6) HANDOFF_CHECK=sdc HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_CONSTRAINTS=$(4) \
		HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(3).spef HANDOFF_SLACKS=$(5).new \
		$(HANDOFF_READ) > $(5:.txt=.log) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^FAIL ' $(5:.txt=.log) || ! grep -q '^PASS ' $(5:.txt=.log); then \
		grep -E '^(PASS|FAIL) ' $(5:.txt=.log); \
		grep -q -E '^FAIL ' $(5:.txt=.log) || { echo "FAIL sdc: can't run (status $$status), see $(5:.txt=.log)"; \
			tail -n 5 $(5:.txt=.log); }; \
		rm -f $(5).new; exit 1; \
	fi
	@mv $(5).new $(5)
endef

# mode, corner
define handoff_slacks
$(HANDOFF_SLACK_DIR)/handoff_$(1)_$(2).txt: $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1)_$(2).sdc $(HANDOFF_NETLIST) \
	$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(2).spef $(HANDOFF_WORK)/ports.json flow/handoff_readback.tcl $(HANDOFF_SETUP)
	$$(call handoff_slack_session,$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1)_$(2).sdc,$(1),$(2),handoff,$$@)

$(HANDOFF_SLACK_DIR)/project_$(1)_$(2).txt: $(wildcard constraints/*.sdc) $(HANDOFF_NETLIST) \
	$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(2).spef $(HANDOFF_WORK)/ports.json flow/handoff_readback.tcl $(HANDOFF_SETUP)
	$$(call handoff_slack_session,$(HANDOFF_MODE_SDC)_$(1).sdc,$(1),$(2),project,$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slacks,$(mode),$(corner)))))

$(HANDOFF_CHECKED): $(HANDOFF_VIEWS) $(HANDOFF_SLACKS) $(HANDOFF_WORK)/ports.json flow/handoff_readback.tcl $(HANDOFF_SETUP)
	@echo "hand-off read back"
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $@ $@.new $(HANDOFF_FIGURES)
	$(call handoff_read,lef,$(HANDOFF_LOGS)/read_lef.log,\
		HANDOFF_VIEW=$(HANDOFF_LEF) HANDOFF_DEF=$(HANDOFF_SOURCE).def,$@.new)
	$(call handoff_read,netlist,$(HANDOFF_LOGS)/read_netlist.log,\
		HANDOFF_VIEW=$(HANDOFF_NETLIST) HANDOFF_SPEFS="$(HANDOFF_SPEF)",$@.new)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_read,liberty,$(HANDOFF_LOGS)/read_liberty_$(corner).log,\
		HANDOFF_CORNER=$(corner) HANDOFF_VIEW=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).lib HANDOFF_LEF=$(HANDOFF_LEF) \
		HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_VIEW_MODE)_$(corner).sdc \
		HANDOFF_PROBE=$(HANDOFF_WORK)/probe_$(corner).v HANDOFF_FIGURES=$(HANDOFF_WORK)/figures_$(corner).txt,$@.new)$(handoff_newline))
	$(call handoff_read,order,$(HANDOFF_LOGS)/read_order.log,HANDOFF_FIGURES="$(HANDOFF_FIGURES)",$@.new)
	@grep -h -E '^(PASS|FAIL) ' $(HANDOFF_SLACKS:.txt=.log) | tee -a $@.new
	$(call handoff_read,sdc_match,$(HANDOFF_LOGS)/read_sdc_match.log,\
		HANDOFF_SLACKS="$(HANDOFF_SLACKS)" HANDOFF_MATCH_REPORT=$(HANDOFF_MATCH),$@.new)
	@mv $@.new $@

# The read back must reject an abstract without one pin and without its Metal3 obstruction, a SPEF that
# lacks a loaded net, a fast view that took the slow corner's delays, an SDC that reads the sign-off
# helper again, and one that counts its port budgets from the clock pin.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
HANDOFF_SLOW := $(firstword $(HANDOFF_CORNERS))
HANDOFF_FAST := $(lastword $(HANDOFF_CORNERS))
HANDOFF_BAD_SDC_SOURCE := $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_VIEW_MODE)_$(HANDOFF_SLOW).sdc

# check, log, environment, expected verdicts
define handoff_rejects
	@$(3) HANDOFF_CHECK=$(1) $(HANDOFF_READ) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(2); \
	for name in $(4); do \
		grep -q "^FAIL $$name:" $(2) || { echo "the $(1) read back did not reject the broken view ($$name), see $(2)"; exit 1; }; \
	done; \
	[ $$status -ne 0 ] || { echo "the $(1) read back passed a broken view, see $(2)"; exit 1; }; \
	echo "the $(1) read back rejects the broken view"
endef

handoff-bad: $(HANDOFF_CHECKED)
	@mkdir -p $(HANDOFF_BAD)
	tclsh tests/cases/broken_views.tcl $(HANDOFF_LEF) $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_SLOW).lib \
		$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_SLOW).spef $(HANDOFF_FAST) $(HANDOFF_BAD)
	$(call handoff_rejects,lef,$(HANDOFF_BAD)/read_lef.log,\
		HANDOFF_VIEW=$(HANDOFF_BAD)/$(HANDOFF_TOP).lef HANDOFF_DEF=$(HANDOFF_SOURCE).def,lef_pins lef_obstructions)
	$(call handoff_rejects,netlist,$(HANDOFF_BAD)/read_netlist.log,\
		HANDOFF_VIEW=$(HANDOFF_NETLIST) HANDOFF_SPEFS=$(HANDOFF_BAD)/$(HANDOFF_TOP)_$(HANDOFF_SLOW).spef,\
		spef_nets_$(HANDOFF_SLOW))
	@HANDOFF_CHECK=liberty HANDOFF_CORNER=$(HANDOFF_FAST) HANDOFF_VIEW=$(HANDOFF_BAD)/$(HANDOFF_TOP)_$(HANDOFF_FAST).lib \
		HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_VIEW_MODE)_$(HANDOFF_FAST).sdc \
		HANDOFF_PROBE=$(HANDOFF_BAD)/probe.v HANDOFF_FIGURES=$(HANDOFF_BAD)/figures_$(HANDOFF_FAST).txt \
		$(HANDOFF_READ) > $(HANDOFF_BAD)/read_liberty.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_BAD)/read_liberty.log; echo "the broken fast view can't be read"; exit 1; }
	$(call handoff_rejects,order,$(HANDOFF_BAD)/read_order.log,\
		HANDOFF_FIGURES="$(filter-out %_$(HANDOFF_FAST).txt,$(HANDOFF_FIGURES)) $(HANDOFF_BAD)/figures_$(HANDOFF_FAST).txt",\
		corner_order)
	tclsh tests/cases/broken_sdc.tcl $(HANDOFF_BAD_SDC_SOURCE) $(HANDOFF_BAD)/helper $(HANDOFF_BAD)/pin
	$(call handoff_rejects,sdc,$(HANDOFF_BAD)/helper/read_sdc.log,\
		HANDOFF_VIEW=$(HANDOFF_BAD)/helper/$(notdir $(HANDOFF_BAD_SDC_SOURCE)) HANDOFF_MODE=$(HANDOFF_VIEW_MODE) \
		HANDOFF_CORNER=$(HANDOFF_SLOW) HANDOFF_CONSTRAINTS=handoff HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_SLOW).spef HANDOFF_SLACKS=$(HANDOFF_BAD)/helper/slacks.txt,\
		sdc_names_$(HANDOFF_VIEW_MODE)_$(HANDOFF_SLOW))
	$(call handoff_slack_session,$(HANDOFF_BAD)/pin/$(notdir \
		$(HANDOFF_BAD_SDC_SOURCE)),$(HANDOFF_VIEW_MODE),$(HANDOFF_SLOW),handoff,$(HANDOFF_BAD)/pin/slacks.txt)
	$(call handoff_rejects,sdc_match,$(HANDOFF_BAD)/pin/read_sdc_match.log,\
		HANDOFF_SLACKS="$(HANDOFF_BAD)/pin/slacks.txt $(HANDOFF_SLACK_DIR)/project_$(HANDOFF_VIEW_MODE)_$(HANDOFF_SLOW).txt",\
		sdc_match_$(HANDOFF_VIEW_MODE)_$(HANDOFF_SLOW))
