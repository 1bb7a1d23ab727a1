# LEVELS
# LEVEL=icr, the default, builds the block in build/. A derivative level builds in build/LEVEL/ from a copy
# of the sources that make writes there: rtl/, tb/, model/, expect/ and the benches of the own checks, patched by
# the ECOs whose function the level carries and then by the level's own patches, in name order. The
# level's folder under levels/ holds the patches, its make settings (level.mk) and its flow settings,
# which the flow reads after the block's.
LEVEL ?= icr
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
LEVEL_SOURCE := levels/$(LEVEL)
LEVEL_PREPARE :=

ifneq ($(LEVEL),icr)
ifeq ($(wildcard $(LEVEL_SOURCE)/level.mk),)
$(error no level $(LEVEL): $(LEVEL_SOURCE)/level.mk is missing)
endif
include $(LEVEL_SOURCE)/level.mk

BUILD := build/$(LEVEL)
LEVEL_COPY := $(BUILD)/src
LEVEL_PREPARE := level-source
SYNTH_DESIGN := designs/$(LEVEL).json
CHECKS_SOURCE := $(LEVEL_COPY)
CHECKS_TESTS := $(LEVEL_COPY)/tests
export PNR_LEVEL := $(LEVEL_SOURCE)

.PHONY: level-source

# The copy is written beside the old one and synchronized by content, so files that did not change keep
# their dates. A patch that no longer applies stops the build.
level-source:
	@rm -rf $(LEVEL_COPY).new && mkdir -p $(LEVEL_COPY).new/tests
	@cp -r rtl tb model expect $(LEVEL_COPY).new/
	@cp tests/*.sv $(LEVEL_COPY).new/tests/
	@for patch in $(foreach eco,$(LEVEL_ECOS),$(sort $(wildcard eco/$(eco)/*.patch))) \
		$(sort $(wildcard $(LEVEL_SOURCE)/*.patch)); do \
		patch -p1 -s -d $(LEVEL_COPY).new --no-backup-if-mismatch < $$patch \
			|| { echo "patch $$patch does not apply"; exit 1; }; done
	@cp $(SYNTH_DESIGN) $(LEVEL_COPY).new/design.json
	@mkdir -p $(LEVEL_COPY) && rsync -rc --delete $(LEVEL_COPY).new/ $(LEVEL_COPY)/ && rm -rf $(LEVEL_COPY).new
	@echo "level $(LEVEL): sources in $(LEVEL_COPY) from rtl/, tb/, model/, expect/ and tests/ with" \
		"$(if $(LEVEL_ECOS),$(LEVEL_ECOS:%=eco/%) and )$(words $(wildcard $(LEVEL_SOURCE)/*.patch)) patches of its own"
endif
