# UNIT PROOFS
# The proofs for the gates on a reader's valid (merge, bank capture, FIFO write data), by k-induction with
# yosys and SymbiYosys at the depth pinned in each .sby file. Each proof prints one PASS, FAIL or UNDECIDED
# line with its reason, and formal fails unless every line is PASS: a time-out or an induction that does not
# close at its depth is UNDECIDED, never a pass. These proofs read rtl/ as it stands, for every level, and the
# targets at the end run them on a level's own copy.
FORMAL_DIR ?= $(BUILD)/formal
FORMAL_UNITS := merge bank fifo
FORMAL_TIMEOUT ?= 900

.PHONY: formal formal-bad

# Runs one proof on one solver thread and writes its verdict line beside the log.
# $(1) proof name, $(2) .sby file, $(3) work folder
define formal_run
	@mkdir -p $(dir $(3))
	@rm -f $(3).verdict
	@depth=$$(sed -n 's/^depth //p' $(2)); start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) sby -f -j 1 -d $(3) $(2) > $(3).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	result=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(3).log); \
	failed=$$(grep -m 1 -o 'failed assertion .*' $(3).log | sed 's/^failed assertion //'); \
	case "$$status:$$result" in \
	124:*|*:TIMEOUT) echo "UNDECIDED $(1): time-out after $$seconds s at depth $$depth";; \
	0:PASS) echo "PASS $(1): proved by k-induction at depth $$depth in $$seconds s";; \
	*:FAIL) echo "FAIL $(1): counterexample from reset, $$failed, trace $(3)/engine_0/trace.vcd";; \
	*:UNKNOWN) echo "UNDECIDED $(1): induction does not close at depth $$depth and the base case holds to it" \
		"($$seconds s)";; \
	*) echo "FAIL $(1): can't run (status $$status), see $(3).log";; \
	esac | tee $(3).verdict
endef

formal:
	$(call formal_run,formal_merge,tests/formal/merge.sby,$(FORMAL_DIR)/merge)
	$(call formal_run,formal_bank,tests/formal/bank.sby,$(FORMAL_DIR)/bank)
	$(call formal_run,formal_fifo,tests/formal/fifo.sby,$(FORMAL_DIR)/fifo)
	@for unit in $(FORMAL_UNITS); do grep -q '^PASS ' $(FORMAL_DIR)/$$unit.verdict || exit 1; done

# BROKEN ENABLES
# Each copy narrows one enable so that the gate misses a load that its reader takes: the gather gate the
# second of two events in a row, the bank capture a read whose close writes nothing, and the FIFO's write
# data the second of two words in a row. Each proof must end in a counterexample from reset.
FORMAL_BAD_FILE_merge := rtl/icr_merge.sv
FORMAL_BAD_EDIT_merge := s/\.enable     (head_event),/.enable     (head_event \&\& !gather_event),/
FORMAL_BAD_FILE_bank := rtl/icr_bank.sv
FORMAL_BAD_EDIT_bank := s/(enable \&\& !load_read \&\& !load_write),/(enable \&\& !load_read \&\& !load_write \&\& memory_enable),/
FORMAL_BAD_FILE_fifo := rtl/icr_fifo.sv
FORMAL_BAD_EDIT_fifo := s/\.enable     (write_accept),/.enable     (write_accept \&\& !ram_write),/

# $(1) unit
define formal_reject
	@mkdir -p $(FORMAL_DIR)/bad
	@sed -e '$(FORMAL_BAD_EDIT_$(1))' $(FORMAL_BAD_FILE_$(1)) > $(FORMAL_DIR)/bad/$(notdir $(FORMAL_BAD_FILE_$(1)))
	@test "$$(diff $(FORMAL_BAD_FILE_$(1)) $(FORMAL_DIR)/bad/$(notdir $(FORMAL_BAD_FILE_$(1))) | grep -c '^>')" = 1 \
		|| { echo "FAIL formal_$(1)_bad: can't build the broken copy of $(FORMAL_BAD_FILE_$(1))"; exit 1; }
	@sed 's#^$(FORMAL_BAD_FILE_$(1))$$#$(FORMAL_DIR)/bad/$(notdir $(FORMAL_BAD_FILE_$(1)))#' tests/formal/$(1).sby \
		> $(FORMAL_DIR)/bad/$(1).sby
	$(call formal_run,formal_$(1)_bad,$(FORMAL_DIR)/bad/$(1).sby,$(FORMAL_DIR)/bad/$(1))
endef

formal-bad:
	$(call formal_reject,merge)
	$(call formal_reject,bank)
	$(call formal_reject,fifo)
	@for unit in $(FORMAL_UNITS); do \
		grep -q '^FAIL formal_.*: counterexample' $(FORMAL_DIR)/bad/$$unit.verdict \
			|| { echo "the $$unit proof did not reject its broken enable"; exit 1; }; done
	@echo "each unit proof rejects its broken enable"

# PROOFS ON A LEVEL'S COPY
# A derivative level whose patches change a unit under proof runs the unit proofs on its own copy, FORMAL_LEVEL_UNITS
# in its level.mk. make level-source copies tests/formal with the rest of tests/, the level's patches fit the
# harnesses to its RTL, and each .sby file is rewritten to read the copy. The broken enables are the block's unless
# the level gives its own in FORMAL_LEVEL_BAD_EDIT_unit.
FORMAL_LEVEL_UNITS ?=
FORMAL_LEVEL_DIR := $(FORMAL_DIR)/level

# $(1) .sby file, $(2) rewritten file
define formal_level_sby
	@mkdir -p $(dir $(2))
	@sed -e 's#^rtl/#$(LEVEL_COPY)/rtl/#' -e 's#^tests/formal/#$(LEVEL_COPY)/tests/formal/#' \
		-e 's#^build/$(LEVEL)/#$(BUILD)/#' $(1) > $(2)
endef

# $(1) unit
define formal_level_reject
	@mkdir -p $(FORMAL_LEVEL_DIR)/bad
	@sed -e '$(or $(FORMAL_LEVEL_BAD_EDIT_$(1)),$(FORMAL_BAD_EDIT_$(1)))' $(LEVEL_COPY)/$(FORMAL_BAD_FILE_$(1)) \
		> $(FORMAL_LEVEL_DIR)/bad/$(notdir $(FORMAL_BAD_FILE_$(1)))
	@test "$$(diff $(LEVEL_COPY)/$(FORMAL_BAD_FILE_$(1)) $(FORMAL_LEVEL_DIR)/bad/$(notdir $(FORMAL_BAD_FILE_$(1))) \
		| grep -c '^>')" = 1 \
		|| { echo "FAIL formal_$(1)_bad: can't build the broken copy of $(LEVEL_COPY)/$(FORMAL_BAD_FILE_$(1))"; exit 1; }
	@sed 's#^$(LEVEL_COPY)/$(FORMAL_BAD_FILE_$(1))$$#$(FORMAL_LEVEL_DIR)/bad/$(notdir $(FORMAL_BAD_FILE_$(1)))#' \
		$(FORMAL_LEVEL_DIR)/$(1).sby > $(FORMAL_LEVEL_DIR)/bad/$(1).sby
	$(call formal_run,formal_$(1)_bad,$(FORMAL_LEVEL_DIR)/bad/$(1).sby,$(FORMAL_LEVEL_DIR)/bad/$(1))
endef

.PHONY: formal-level formal-level-bad $(FORMAL_LEVEL_UNITS:%=formal-level-%) $(FORMAL_LEVEL_UNITS:%=formal-level-bad-%)
ifneq ($(FORMAL_LEVEL_UNITS),)
formal-level: $(FORMAL_LEVEL_UNITS:%=formal-level-%)
	@for unit in $(FORMAL_LEVEL_UNITS); do grep -q '^PASS ' $(FORMAL_LEVEL_DIR)/$$unit.verdict || exit 1; done

$(FORMAL_LEVEL_UNITS:%=formal-level-%): formal-level-%: $(LEVEL_PREPARE)
	$(call formal_level_sby,$(LEVEL_COPY)/tests/formal/$*.sby,$(FORMAL_LEVEL_DIR)/$*.sby)
	$(call formal_run,formal_$*,$(FORMAL_LEVEL_DIR)/$*.sby,$(FORMAL_LEVEL_DIR)/$*)

formal-level-bad: $(FORMAL_LEVEL_UNITS:%=formal-level-bad-%)
	@for unit in $(FORMAL_LEVEL_UNITS); do \
		grep -q '^FAIL formal_.*: counterexample' $(FORMAL_LEVEL_DIR)/bad/$$unit.verdict \
			|| { echo "the $$unit proof did not reject its broken enable"; exit 1; }; done
	@echo "each unit proof on the level's copy rejects its broken enable"

$(FORMAL_LEVEL_UNITS:%=formal-level-bad-%): formal-level-bad-%: $(LEVEL_PREPARE)
	$(call formal_level_sby,$(LEVEL_COPY)/tests/formal/$*.sby,$(FORMAL_LEVEL_DIR)/$*.sby)
	$(call formal_level_reject,$*)
else
formal-level formal-level-bad:
	@echo "LEVEL=$(LEVEL) names no unit proofs on its copy (FORMAL_LEVEL_UNITS)"; exit 1
endif

# BANK READ
# The multicycle on the macros' read data pins rests on the bank read property, which a level with that schedule
# proves by k-induction on its sequencer and one bank, FORMAL_READ in its level.mk (a .sby file that names the
# level's copy). The broken copy of the level's RTL that captures one edge early (FORMAL_READ_BAD, a patch under
# tests/cases/LEVEL) must end in a counterexample from reset.
FORMAL_READ ?=
FORMAL_READ_BAD ?=
FORMAL_READ_DIR := $(FORMAL_DIR)/read

.PHONY: formal-read formal-read-bad
ifneq ($(FORMAL_READ),)
formal-read: $(LEVEL_PREPARE)
	$(call formal_level_sby,$(FORMAL_READ),$(FORMAL_READ_DIR)/read.sby)
	$(call formal_run,formal_read,$(FORMAL_READ_DIR)/read.sby,$(FORMAL_READ_DIR)/read)
	@grep -q '^PASS ' $(FORMAL_READ_DIR)/read.verdict

formal-read-bad: $(LEVEL_PREPARE)
	@test -n "$(FORMAL_READ_BAD)" || { echo "LEVEL=$(LEVEL) names no broken copy for the read proof (FORMAL_READ_BAD)"; exit 1; }
	@rm -rf $(FORMAL_READ_DIR)/bad && mkdir -p $(FORMAL_READ_DIR)/bad && cp -r $(LEVEL_COPY)/rtl $(FORMAL_READ_DIR)/bad/rtl
	@patch -p1 -s -d $(FORMAL_READ_DIR)/bad --no-backup-if-mismatch < tests/cases/$(LEVEL)/$(FORMAL_READ_BAD).patch \
		|| { echo "FAIL formal_read_bad: tests/cases/$(LEVEL)/$(FORMAL_READ_BAD).patch does not apply"; exit 1; }
	$(call formal_level_sby,$(FORMAL_READ),$(FORMAL_READ_DIR)/read.sby)
	@sed 's#^$(LEVEL_COPY)/rtl/#$(FORMAL_READ_DIR)/bad/rtl/#' $(FORMAL_READ_DIR)/read.sby > $(FORMAL_READ_DIR)/bad/read.sby
	@grep -q '^$(FORMAL_READ_DIR)/bad/rtl/' $(FORMAL_READ_DIR)/bad/read.sby \
		|| { echo "FAIL formal_read_bad: $(FORMAL_READ) names no file of $(LEVEL_COPY)/rtl"; exit 1; }
	$(call formal_run,formal_read_bad,$(FORMAL_READ_DIR)/bad/read.sby,$(FORMAL_READ_DIR)/bad/read)
	@grep -q '^FAIL formal_read_bad: counterexample' $(FORMAL_READ_DIR)/bad/read.verdict \
		|| { echo "the read proof did not reject the capture one edge early"; exit 1; }
	@echo "the read proof rejects the capture one edge early"
else
formal-read formal-read-bad:
	@echo "LEVEL=$(LEVEL) names no bank read proof (FORMAL_READ)"; exit 1
endif
