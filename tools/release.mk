# RELEASE
# From a clean checkout: synthesis, placement, routing, the GDS and the hand-off views, then the whole
# sign-off and the own checks. A build that stops leaves nothing to judge and fails the call at once.
# Otherwise both are run, each verdict is printed, and the call fails when either fails. The checks run in
# a second make call, which sees the routed layout that this call has built.
RELEASE_DIR ?= $(BUILD)/release
RELEASE_SIGNOFF_DIR ?= $(BUILD)/signoff/$(LEVEL)
SIGNOFF_FLAGS ?=

# Every ECO under eco/ is then made on the base that this call built, with its own sign-off and own checks.
RELEASE_ECOS := $(patsubst eco/%/eco.tcl,%,$(wildcard eco/*/eco.tcl))

# Once every level is built, the shipped GDS and views of the block and of each level go into one chip
# library, which must hold them without a clash.
RELEASE_LIBRARY := library

# Each derivative level follows in its own build folder, built to its hand-off views and judged in the same
# way. The whole sign-off runs need most of the machine, so they go one after the other. A level whose build
# stops has nothing to judge and fails the call at the end.
RELEASE_LEVELS := $(patsubst levels/%/level.mk,%,$(wildcard levels/*/level.mk))

.PHONY: signoff release-build release-judge release-verdicts release-level

# RELEASED LEVELS
# A level whose layers are released names the record of its base layers in its level.mk (LEVEL_BASE_RECORD), in
# the form of the block's. The rebuilt level must give the record's digest, and make signoff fails when it does
# not. The sign-off record's 2% window would pass a moved layout, so it does not stand in for this.
LEVEL_DIGEST_BAD := $(BUILD)/level-digest-bad

define level_digest_compare
	@built=$$(sed -n 's/^digest //p' $(1) 2>/dev/null); recorded=$$(sed -n 's/^digest //p' $(2)); \
	if [ -z "$$recorded" ]; then echo "FAIL level_digest: $(LEVEL): no digest in $(2)"; exit 1; fi; \
	if [ -n "$$built" ] && [ "$$built" = "$$recorded" ]; then \
		echo "PASS level_digest: $(LEVEL) built to the released digest $$recorded ($(2))"; \
	else \
		echo "FAIL level_digest: $(LEVEL) built $${built:-none}, released $$recorded ($(2))"; \
		echo "  released: $$(grep -E '^(instances|macros|fill|taps|ties|antenna|cells) ' $(2) | tr '\n' ' ')"; \
		echo "  built:    $$(grep -sE '^(instances|macros|fill|taps|ties|antenna|cells) ' $(1) | tr '\n' ' ')"; \
		exit 1; \
	fi
endef

.PHONY: level-digest level-digest-bad

level-digest:
	@if [ -z "$(LEVEL_BASE_RECORD)" ]; then \
		echo "level $(LEVEL) names no released layers (LEVEL_BASE_RECORD), so its layout is not compared"; exit 0; fi; \
	test -f "$(LEVEL_BASE_RECORD)" || { echo "FAIL level_digest: $(LEVEL): no record $(LEVEL_BASE_RECORD)"; exit 1; }
	@if [ -n "$(LEVEL_BASE_RECORD)" ]; then mkdir -p $(PNR_DIR)/logs && $(MAKE) --no-print-directory $(BASE_RECORD) > $(PNR_DIR)/logs/level_digest.log 2>&1 \
		|| { tail -n 5 $(PNR_DIR)/logs/level_digest.log; echo "FAIL level_digest: $(LEVEL): no digest of the built layout"; exit 1; }; fi
	$(if $(LEVEL_BASE_RECORD),$(call level_digest_compare,$(BASE_RECORD),$(LEVEL_BASE_RECORD)))

# One cell of a copy of the routed level moves by a site, and the comparison must refuse the copy's digest.
level-digest-bad: $(BASE_LAYOUT)
	@test -n "$(LEVEL_BASE_RECORD)" || { echo "level $(LEVEL) names no released layers"; exit 1; }
	@rm -rf $(LEVEL_DIGEST_BAD) && mkdir -p $(LEVEL_DIGEST_BAD)
	PNR_BUILD=$(PNR_DIR) ECO_BAD_SOURCE=$(BASE_LAYOUT) ECO_BAD_START=$(LEVEL_DIGEST_BAD)/10_finish.odb \
		laypnr -threads $(PNR_THREADS) -no_init -exit tests/cases/moved_cell.tcl > $(LEVEL_DIGEST_BAD)/move.log 2>&1 \
		|| { tail -n 20 $(LEVEL_DIGEST_BAD)/move.log; exit 1; }
	@grep '^MOVED' $(LEVEL_DIGEST_BAD)/move.log
	BASE_LAYOUT=$(LEVEL_DIGEST_BAD)/10_finish.odb BASE_DIGEST=$(LEVEL_DIGEST_BAD)/base_digest.txt \
		BASE_INSTANCES=$(LEVEL_DIGEST_BAD)/base_instances.txt laypnr -threads $(PNR_THREADS) -no_init -exit \
		scripts/base_digest.tcl > $(LEVEL_DIGEST_BAD)/digest.log 2>&1 || { tail -n 20 $(LEVEL_DIGEST_BAD)/digest.log; exit 1; }
	@if $(MAKE) --no-print-directory level-digest-compare LEVEL_DIGEST_BUILT=$(LEVEL_DIGEST_BAD)/base_digest.txt \
		> $(LEVEL_DIGEST_BAD)/compare.log 2>&1; then \
		cat $(LEVEL_DIGEST_BAD)/compare.log; echo "the comparison passed a moved $(LEVEL)"; exit 1; fi
	@grep -E '^(FAIL|  released|  built)' $(LEVEL_DIGEST_BAD)/compare.log
	@grep -q '^FAIL level_digest: $(LEVEL) built ' $(LEVEL_DIGEST_BAD)/compare.log \
		|| { echo "the comparison failed for another reason, see $(LEVEL_DIGEST_BAD)/compare.log"; exit 1; }
	@echo "the comparison refuses the moved $(LEVEL)"

.PHONY: level-digest-compare
level-digest-compare:
	$(call level_digest_compare,$(LEVEL_DIGEST_BUILT),$(LEVEL_BASE_RECORD))

release-build: synth place final gds handoff

# Sign-off and own checks of the level that release-build made, each into a log with its exit status
release-judge:
	@mkdir -p $(RELEASE_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(RELEASE_SIGNOFF_DIR) > $(RELEASE_DIR)/signoff.log 2>&1; \
		echo $$? > $(RELEASE_DIR)/signoff.status
	+mkdir -p $(RELEASE_DIR) && { $(MAKE) --no-print-directory -k checks > $(RELEASE_DIR)/checks.log 2>&1; \
		echo $$? > $(RELEASE_DIR)/checks.status; }

# A derivative level from a clean result folder, so that a build that stops leaves no verdict behind. Its
# sources are written in a call of their own, so that the build's call finds them from its start.
release-level:
	@rm -f $(RELEASE_DIR)/*.status
	+$(if $(LEVEL_PREPARE),$(MAKE) --no-print-directory $(LEVEL_PREPARE),true)
	+$(MAKE) --no-print-directory release-build
	+$(MAKE) --no-print-directory release-judge

# The verdicts of one level; a step without a status never ran, and fails.
release-verdicts:
	@if [ -f $(HANDOFF_CHECKED) ]; then \
		echo "HAND-OFF $(LEVEL) read back: $$(grep -c '^PASS ' $(HANDOFF_CHECKED)) checks passed, see $(HANDOFF_CHECKED)"; \
	else echo "HAND-OFF $(LEVEL): not read back, no $(HANDOFF_CHECKED)"; fi
	@echo "SIGN-OFF $(LEVEL): $$(tail -n 1 $(RELEASE_DIR)/signoff.log 2>/dev/null || echo no log)," \
		"exit $$(cat $(RELEASE_DIR)/signoff.status 2>/dev/null || echo 'none, not run'), see $(RELEASE_SIGNOFF_DIR)"
	@grep -sE '^(PASS|FAIL) [a-z_]+:' $(RELEASE_DIR)/checks.log | sed 's/^/OWN CHECK $(LEVEL) /'
	@echo "OWN CHECKS $(LEVEL): exit $$(cat $(RELEASE_DIR)/checks.status 2>/dev/null || echo 'none, not run')," \
		"see $(RELEASE_DIR)/checks.log"
	@test "$$(cat $(RELEASE_DIR)/signoff.status 2>/dev/null)" = 0 && test "$$(cat $(RELEASE_DIR)/checks.status 2>/dev/null)" = 0

ifeq ($(LEVEL),icr)
signoff: release-build
	@mkdir -p $(RELEASE_DIR) && rm -f $(RELEASE_DIR)/*.status
	+$(MAKE) --no-print-directory release-judge
	+mkdir -p $(RELEASE_DIR) && { $(MAKE) --no-print-directory base-record > $(RELEASE_DIR)/base-record.log 2>&1; \
		echo $$? > $(RELEASE_DIR)/base-record.status; }
	+@for name in $(RELEASE_ECOS); do \
		{ $(MAKE) --no-print-directory eco ECO=$$name && $(MAKE) --no-print-directory eco-checks ECO=$$name; } \
			> $(RELEASE_DIR)/eco-$$name.log 2>&1; \
		echo $$? > $(RELEASE_DIR)/eco-$$name.status; done
	+@for level in $(RELEASE_LEVELS); do \
		$(MAKE) --no-print-directory LEVEL=$$level release-level > $(RELEASE_DIR)/level-$$level.log 2>&1; \
		echo $$? > $(RELEASE_DIR)/level-$$level.status; \
		$(MAKE) --no-print-directory LEVEL=$$level level-digest > $(RELEASE_DIR)/level-$$level.digest.log 2>&1; \
		echo $$? > $(RELEASE_DIR)/level-$$level.digest.status; done
	+@$(MAKE) --no-print-directory $(RELEASE_LIBRARY) > $(RELEASE_DIR)/library.log 2>&1; echo $$? > $(RELEASE_DIR)/library.status
	+@$(MAKE) --no-print-directory release-verdicts; echo $$? > $(RELEASE_DIR)/verdicts.status
	@built=$$(sed -n 's/^digest //p' $(BASE_RECORD) 2>/dev/null); recorded=$$(sed -n 's/^digest //p' $(ECO_BASE_RECORD)); \
		echo "BASE DIGEST: $${built:-none} built, $$recorded in $(ECO_BASE_RECORD):" \
		"$$([ -n "$$built" ] && [ "$$built" = "$$recorded" ] && echo equal || echo DIFFERENT), see $(RELEASE_DIR)/base-record.log"
	@for name in $(RELEASE_ECOS); do \
		echo "ECO $$name: $$(grep "^SIGNOFF" $(RELEASE_DIR)/eco-$$name.log | tail -n 1), exit $$(cat $(RELEASE_DIR)/eco-$$name.status)"; done
	+@for level in $(RELEASE_LEVELS); do \
		echo "LEVEL $$level: build and judgement exit $$(cat $(RELEASE_DIR)/level-$$level.status), see $(RELEASE_DIR)/level-$$level.log"; \
		echo "LEVEL $$level layers: $$(grep -E '^(PASS|FAIL) level_digest|names no released' $(RELEASE_DIR)/level-$$level.digest.log | head -n 1 \
			|| echo 'no verdict'), exit $$(cat $(RELEASE_DIR)/level-$$level.digest.status)"; \
		$(MAKE) --no-print-directory LEVEL=$$level release-verdicts; echo $$? > $(RELEASE_DIR)/level-$$level.verdicts.status; done
	@echo "LIBRARY: $$(grep -sE '^(PASS|FAIL) library:' $(RELEASE_DIR)/library.log | tail -n 1 | grep . || echo 'no verdict')," \
		"exit $$(cat $(RELEASE_DIR)/library.status), see $(RELEASE_DIR)/library.log"
	@test "$$(cat $(RELEASE_DIR)/verdicts.status)" = 0
	@test "$$(cat $(RELEASE_DIR)/library.status)" = 0
	@test "$$(cat $(RELEASE_DIR)/base-record.status)" = 0
	@test "$$(sed -n 's/^digest //p' $(BASE_RECORD))" = "$$(sed -n 's/^digest //p' $(ECO_BASE_RECORD))"
	@for name in $(RELEASE_ECOS); do test "$$(cat $(RELEASE_DIR)/eco-$$name.status)" = 0 || exit 1; done
	@for level in $(RELEASE_LEVELS); do test "$$(cat $(RELEASE_DIR)/level-$$level.status)" = 0 \
		&& test "$$(cat $(RELEASE_DIR)/level-$$level.verdicts.status)" = 0 \
		&& test "$$(cat $(RELEASE_DIR)/level-$$level.digest.status)" = 0 || exit 1; done
else
signoff:
	@echo "make signoff takes the block, its ECOs and every level in turn: call it without LEVEL"; exit 1
endif
