# Build of the icr block: synthesis, placement and routing stages, checks and hand-off views.
# Tool commands live in tools/; this file only names stages and checks.

BUILD := build
JOBS ?= 4

include tools/level.mk
include tools/tools.mk
include tools/checks.mk
include tools/release.mk
include tools/formal.mk

.PHONY: all synth place route bench mutants coverage equiv early floorplan-check library library-bad ci signoff clean

all: place

# FRONT END
synth: $(SYNTH_NETLIST)

bench: $(LEVEL_PREPARE)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(JOBS)

mutants: $(LEVEL_PREPARE)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants -j $(JOBS)

# BACK END
place: $(PNR_PLACED_DEF)

route: final gds

early: $(PNR_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) --early $(PNR_PLACED_DEF) --out $(BUILD)/signoff/early -j $(JOBS)

floorplan-check: $(PNR_PLACED_DEF)
	$(PNR_CHECK) scripts/check_floorplan.tcl

# CHIP LIBRARY
# The block and icr_d3 hand off the views of their own builds. The run merges both GDS into one
# library and compares every structure that both name, then reads both abstracts, timing views of one corner
# and netlists in one session. A shared structure that may differ goes into LIBRARY_LISTED with its reason.
LIBRARY_DIR := build/library
LIBRARY_BLOCK := icr build/handoff
LIBRARY_DERIVATIVE := icr_d3 build/icr_d3/handoff
LIBRARY_CORNER := slow_1p08V_125C
LIBRARY_LISTED ?=
LIBRARY_RUN = python3 scripts/one_library.py --corner $(LIBRARY_CORNER) $(if $(LIBRARY_LISTED),--listed $(LIBRARY_LISTED))

library:
	@mkdir -p $(LIBRARY_DIR)
	@$(LIBRARY_RUN) --level $(LIBRARY_BLOCK) --level $(LIBRARY_DERIVATIVE) --out $(LIBRARY_DIR) \
		> $(LIBRARY_DIR)/library.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^  ' $(LIBRARY_DIR)/library.log | head -n 40; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS library:' $(LIBRARY_DIR)/library.log; then \
		grep -q '^FAIL library:' $(LIBRARY_DIR)/library.log || { echo "FAIL library: can't run (status $$status)"; \
			tail -n 5 $(LIBRARY_DIR)/library.log; }; \
		exit 1; \
	fi

# The run must refuse a missing view, and a derivative whose GDS has one shared structure altered, whose timing
# view takes the block's library and cell names, and whose session prints a line that the run does not know.
LIBRARY_BAD := $(LIBRARY_DIR)/bad
LIBRARY_BAD_STRUCTURE := RM_IHPSG13_2P_BITKIT_CELL
LIBRARY_BAD_FAULTS := "^FAIL inputs:" "^  $(LIBRARY_BAD_STRUCTURE) different: layer 8/0" "^FAIL gds_shared:" \
	"^FAIL gds_library:" "^  clash liberty_cell icr " "^FAIL views_names:" "^  unparsed: " "^FAIL views_session:"
library-bad:
	@rm -rf $(LIBRARY_BAD) && mkdir -p $(LIBRARY_BAD)/icr_d3
	@$(LIBRARY_RUN) --level $(LIBRARY_BLOCK) --level icr_d3 $(LIBRARY_BAD)/none --out $(LIBRARY_BAD)/missing \
		> $(LIBRARY_BAD)/missing.log 2>&1 && { echo "the library run passed without views"; exit 1; } || true
	cp $(word 2,$(LIBRARY_DERIVATIVE))/icr_d3.lef $(word 2,$(LIBRARY_DERIVATIVE))/icr_d3.v $(LIBRARY_BAD)/icr_d3/
	python3 tests/cases/altered_structure.py $(word 2,$(LIBRARY_DERIVATIVE))/icr_d3.gds $(LIBRARY_BAD)/icr_d3/icr_d3.gds \
		$(LIBRARY_BAD_STRUCTURE)
	python3 tests/cases/clashing_liberty.py $(word 2,$(LIBRARY_DERIVATIVE))/icr_d3_$(LIBRARY_CORNER).lib \
		$(LIBRARY_BAD)/icr_d3/icr_d3_$(LIBRARY_CORNER).lib $(word 2,$(LIBRARY_BLOCK))/icr_$(LIBRARY_CORNER).lib
	@$(LIBRARY_RUN) --level $(LIBRARY_BLOCK) --level icr_d3 $(LIBRARY_BAD)/icr_d3 --session tests/cases/stray_line.tcl \
		--out $(LIBRARY_BAD)/run > $(LIBRARY_BAD)/run.log 2>&1 && { echo "the library run passed bad views"; exit 1; } || true
	@cat $(LIBRARY_BAD)/missing.log $(LIBRARY_BAD)/run.log > $(LIBRARY_BAD)/library.log
	@grep -E '^(PASS|FAIL) |^  ' $(LIBRARY_BAD)/library.log | head -n 40
	@for fault in $(LIBRARY_BAD_FAULTS); do \
		grep -q "$$fault" $(LIBRARY_BAD)/library.log || { echo "no fault found: $$fault"; exit 1; }; done
	@echo "the library run rejects the bad inputs"

# ABSTRACT AGAINST THE RELEASED ONE
# A new revision keeps its level's released outline, pins, obstructions and macro places. The record holds them as
# the released hand-off LEF and routed DEF give them, and the check compares the level's LEF and DEF with it: release
# 1.2's for the block, and release 2.0's for a level that names its record in its level.mk.
ifeq ($(LEVEL),icr)
ABSTRACT_RECORD := records/abstract_release_1_2.txt
ABSTRACT_LABEL := the hand-off LEF and routed DEF of release 1.2 (build/eco/frame_status/handoff/icr.lef and final.def of a build of release 2.0, commit 5fa87f3)
else
ABSTRACT_RECORD := $(LEVEL_ABSTRACT_RECORD)
ABSTRACT_LABEL := $(LEVEL_ABSTRACT_LABEL)
endif
ABSTRACT_BAD := $(CHECKS_DIR)/bad/abstract
ABSTRACT_CHECK = python3 scripts/abstract_record.py $(1) $(ABSTRACT_RECORD) --check --macro $(HANDOFF_TOP) --def $(2) \
	$(if $(LEVEL_ABSTRACT_MACRO),--recorded-macro $(LEVEL_ABSTRACT_MACRO))

.PHONY: abstract-check abstract-check-bad abstract-record

# Writes the record anew from release 1.2's LEF and DEF, named by ABSTRACT_SOURCE and ABSTRACT_SOURCE_DEF
abstract-record:
	@test -n "$(ABSTRACT_RECORD)" || { echo "LEVEL=$(LEVEL) names no abstract record"; exit 1; }
	@test -n "$(ABSTRACT_SOURCE)" -a -n "$(ABSTRACT_SOURCE_DEF)" \
		|| { echo "give the released hand-off LEF as ABSTRACT_SOURCE and its routed DEF as ABSTRACT_SOURCE_DEF"; exit 1; }
	python3 scripts/abstract_record.py $(ABSTRACT_SOURCE) $(ABSTRACT_RECORD) --write "$(ABSTRACT_LABEL)" --macro $(HANDOFF_TOP) \
		--def $(ABSTRACT_SOURCE_DEF)

ifneq ($(ABSTRACT_RECORD),)
checks: abstract-check
checks-bad: abstract-check-bad

abstract-check: $(HANDOFF_LEF) $(CHECKS_DEF)
	$(call check_run,abstract,$(CHECKS_DIR)/abstract/check.log,$(call ABSTRACT_CHECK,$(HANDOFF_LEF),$(CHECKS_DEF)))

# A copy of the LEF with its first pin moved up by 1 um must fail, with that pin named, and so must a copy of
# the DEF with bank 0 moved far east.
abstract-check-bad: $(HANDOFF_LEF) $(CHECKS_DEF)
	@mkdir -p $(ABSTRACT_BAD)
	cp $(HANDOFF_LEF) $(ABSTRACT_BAD)/$(HANDOFF_TOP).lef
	python3 tests/cases/moved_view_pin.py $(ABSTRACT_BAD)/$(HANDOFF_TOP).lef | tee $(ABSTRACT_BAD)/moved.txt
	$(call check_rejects,abstract,$(ABSTRACT_BAD)/check.log,$(call ABSTRACT_CHECK,$(ABSTRACT_BAD)/$(HANDOFF_TOP).lef,$(CHECKS_DEF)))
	sed -E '/^ *- banks\\\[0\\\]\.bank\.storage/s/\( ([0-9]+) /( 1\1 /' $(CHECKS_DEF) > $(ABSTRACT_BAD)/moved_macro.def
	$(call check_rejects,abstract,$(ABSTRACT_BAD)/check_macro.log,$(call ABSTRACT_CHECK,$(HANDOFF_LEF),$(ABSTRACT_BAD)/moved_macro.def))
	@grep -q '^  macro banks\[0\].bank.storage.* moved: ' $(ABSTRACT_BAD)/check_macro.log \
		|| { echo "the abstract check does not name the moved bank, see $(ABSTRACT_BAD)/check_macro.log"; exit 1; }
	@pin=$$(sed -n 's/^moved pin \([^ ]*\) .*/\1/p' $(ABSTRACT_BAD)/moved.txt); \
	test -n "$$pin" && grep -q "^  pin $$pin moved: " $(ABSTRACT_BAD)/check.log \
		|| { echo "the abstract check does not name the moved pin $$pin, see $(ABSTRACT_BAD)/check.log"; exit 1; }; \
	echo "the abstract check names the moved pin $$pin"
else
checks: abstract-not-applicable
checks-bad: abstract-not-applicable

.PHONY: abstract-not-applicable
abstract-not-applicable:
	@echo "abstract check not run for LEVEL=$(LEVEL): its level.mk names no abstract record"

abstract-check abstract-check-bad:
	@echo "LEVEL=$(LEVEL) names no abstract record (LEVEL_ABSTRACT_RECORD)"; exit 1
endif

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
