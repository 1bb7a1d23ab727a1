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
		echo $$? > $(RELEASE_DIR)/level-$$level.status; done
	+@$(MAKE) --no-print-directory $(RELEASE_LIBRARY) > $(RELEASE_DIR)/library.log 2>&1; echo $$? > $(RELEASE_DIR)/library.status
	+@$(MAKE) --no-print-directory release-verdicts; echo $$? > $(RELEASE_DIR)/verdicts.status
	@built=$$(sed -n 's/^digest //p' $(BASE_RECORD) 2>/dev/null); recorded=$$(sed -n 's/^digest //p' $(ECO_BASE_RECORD)); \
		echo "BASE DIGEST: $${built:-none} built, $$recorded in $(ECO_BASE_RECORD):" \
		"$$([ -n "$$built" ] && [ "$$built" = "$$recorded" ] && echo equal || echo DIFFERENT), see $(RELEASE_DIR)/base-record.log"
	@for name in $(RELEASE_ECOS); do \
		echo "ECO $$name: $$(grep "^SIGNOFF" $(RELEASE_DIR)/eco-$$name.log | tail -n 1), exit $$(cat $(RELEASE_DIR)/eco-$$name.status)"; done
	+@for level in $(RELEASE_LEVELS); do \
		echo "LEVEL $$level: build and judgement exit $$(cat $(RELEASE_DIR)/level-$$level.status), see $(RELEASE_DIR)/level-$$level.log"; \
		$(MAKE) --no-print-directory LEVEL=$$level release-verdicts; echo $$? > $(RELEASE_DIR)/level-$$level.verdicts.status; done
	@echo "LIBRARY: $$(grep -sE '^(PASS|FAIL) library:' $(RELEASE_DIR)/library.log | tail -n 1 | grep . || echo 'no verdict')," \
		"exit $$(cat $(RELEASE_DIR)/library.status), see $(RELEASE_DIR)/library.log"
	@test "$$(cat $(RELEASE_DIR)/verdicts.status)" = 0
	@test "$$(cat $(RELEASE_DIR)/library.status)" = 0
	@test "$$(cat $(RELEASE_DIR)/base-record.status)" = 0
	@test "$$(sed -n 's/^digest //p' $(BASE_RECORD))" = "$$(sed -n 's/^digest //p' $(ECO_BASE_RECORD))"
	@for name in $(RELEASE_ECOS); do test "$$(cat $(RELEASE_DIR)/eco-$$name.status)" = 0 || exit 1; done
	@for level in $(RELEASE_LEVELS); do test "$$(cat $(RELEASE_DIR)/level-$$level.status)" = 0 \
		&& test "$$(cat $(RELEASE_DIR)/level-$$level.verdicts.status)" = 0 || exit 1; done
else
signoff:
	@echo "make signoff takes the block, its ECOs and every level in turn: call it without LEVEL"; exit 1
endif
