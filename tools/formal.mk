# UNIT PROOFS
# The proofs for the gates on a reader's valid (merge, bank capture, FIFO write data), by k-induction with
# yosys and SymbiYosys at the depth pinned in each .sby file. Each proof prints one PASS, FAIL or UNDECIDED
# line with its reason, and formal fails unless every line is PASS: a time-out or an induction that does not
# close at its depth is UNDECIDED, never a pass. The proofs read rtl/ as it stands, for every level.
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
