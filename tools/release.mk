# RELEASE
# From a clean checkout: synthesis, placement, routing, the GDS and the hand-off views, then the whole
# sign-off and the own checks. A build that stops leaves nothing to judge and fails the call at once.
# Otherwise both are run, each verdict is printed, and the call fails when either fails. The checks run in
# a second make call, which sees the routed layout that this call has built.
RELEASE_DIR ?= $(BUILD)/release
RELEASE_SIGNOFF_DIR ?= $(BUILD)/signoff/icr
SIGNOFF_FLAGS ?=

# Every ECO under eco/ is then made on the base that this call built, with its own sign-off and own checks.
RELEASE_ECOS := $(patsubst eco/%/eco.tcl,%,$(wildcard eco/*/eco.tcl))

.PHONY: signoff release-build

release-build: synth place final gds handoff

signoff: release-build
	@mkdir -p $(RELEASE_DIR)
	signoff run signoff/icr.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(RELEASE_SIGNOFF_DIR) > $(RELEASE_DIR)/signoff.log 2>&1; \
		echo $$? > $(RELEASE_DIR)/signoff.status
	+mkdir -p $(RELEASE_DIR) && { $(MAKE) --no-print-directory -k checks > $(RELEASE_DIR)/checks.log 2>&1; \
		echo $$? > $(RELEASE_DIR)/checks.status; }
	+@for name in $(RELEASE_ECOS); do \
		{ $(MAKE) --no-print-directory eco ECO=$$name && $(MAKE) --no-print-directory eco-checks ECO=$$name; } \
			> $(RELEASE_DIR)/eco-$$name.log 2>&1; \
		echo $$? > $(RELEASE_DIR)/eco-$$name.status; done
	@echo "HAND-OFF read back: $$(grep -c '^PASS ' $(HANDOFF_CHECKED)) checks passed, see $(HANDOFF_CHECKED)"
	@echo "SIGN-OFF: $$(tail -n 1 $(RELEASE_DIR)/signoff.log), exit $$(cat $(RELEASE_DIR)/signoff.status), see $(RELEASE_SIGNOFF_DIR)"
	@grep -E '^(PASS|FAIL) [a-z_]+:' $(RELEASE_DIR)/checks.log | sed 's/^/OWN CHECK /'
	@echo "OWN CHECKS: exit $$(cat $(RELEASE_DIR)/checks.status), see $(RELEASE_DIR)/checks.log"
	@for name in $(RELEASE_ECOS); do \
		echo "ECO $$name: $$(grep "^SIGNOFF" $(RELEASE_DIR)/eco-$$name.log | tail -n 1), exit $$(cat $(RELEASE_DIR)/eco-$$name.status)"; done
	@test "$$(cat $(RELEASE_DIR)/signoff.status)" = 0 && test "$$(cat $(RELEASE_DIR)/checks.status)" = 0
	@for name in $(RELEASE_ECOS); do test "$$(cat $(RELEASE_DIR)/eco-$$name.status)" = 0 || exit 1; done
