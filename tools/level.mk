# LEVELS
# LEVEL=icr, the default, builds the block in build/. A derivative level builds in build/LEVEL/ from a copy
# of the sources that make writes there: rtl/, tb/, model/, expect/, the benches of the own checks and the
# proofs, patched by the ECOs whose function the level carries and then by the level's own patches, in name
# order. The level's folder under levels/ holds the patches, its make settings (level.mk) and its flow
# settings, which the flow reads after the block's.
LEVEL ?= icr
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
LEVEL_SOURCE := levels/$(LEVEL)
LEVEL_PREPARE :=

ifneq ($(LEVEL),icr)
ifeq ($(wildcard $(LEVEL_SOURCE)/level.mk),)
$(error no level $(LEVEL): $(LEVEL_SOURCE)/level.mk is missing)
endif
include $(LEVEL_SOURCE)/level.mk

# A trial of a level is a folder of patches, and of SDC lines if it needs any, that apply after the level's own. It
# builds beside the level in a folder of its own, from a copy of the level's design file that names that folder.
TRIAL ?=
TRIAL_NAME := $(notdir $(patsubst %/,%,$(TRIAL)))
ifneq ($(TRIAL),)
ifeq ($(wildcard $(TRIAL)/*.patch)$(wildcard $(TRIAL)/*.sdc),)
$(error trial $(TRIAL) holds no patch and no SDC)
endif
endif
TRIAL_PATCHES := $(if $(TRIAL),$(sort $(wildcard $(TRIAL)/*.patch)))
TRIAL_SDC := $(if $(TRIAL),$(sort $(wildcard $(TRIAL)/*.sdc)))

BUILD := build/$(LEVEL)$(if $(TRIAL),-$(TRIAL_NAME))
LEVEL_COPY := $(BUILD)/src
LEVEL_PREPARE := level-source
SYNTH_DESIGN := designs/$(LEVEL).json
ifneq ($(TRIAL),)
TRIAL_DESIGN := $(BUILD)/design.json
$(shell mkdir -p $(BUILD) && sed 's|build/$(LEVEL)/|$(BUILD)/|g' $(SYNTH_DESIGN) > $(TRIAL_DESIGN).new \
	&& { cmp -s $(TRIAL_DESIGN).new $(TRIAL_DESIGN) && rm $(TRIAL_DESIGN).new || mv $(TRIAL_DESIGN).new $(TRIAL_DESIGN); })
SYNTH_DESIGN := $(TRIAL_DESIGN)
SIGNOFF_DEFINES := -D build=$(BUILD) -D design=$(TRIAL_DESIGN)
endif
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
	@cp -r tests/formal $(LEVEL_COPY).new/tests/
	@for patch in $(foreach eco,$(LEVEL_ECOS),$(sort $(wildcard eco/$(eco)/*.patch))) \
		$(sort $(wildcard $(LEVEL_SOURCE)/*.patch)) $(TRIAL_PATCHES); do \
		patch -p1 -s -d $(LEVEL_COPY).new --no-backup-if-mismatch < $$patch \
			|| { echo "patch $$patch does not apply"; exit 1; }; done
	@cp $(SYNTH_DESIGN) $(LEVEL_COPY).new/design.json
	@mkdir -p $(LEVEL_COPY) && rsync -rc --delete $(LEVEL_COPY).new/ $(LEVEL_COPY)/ && rm -rf $(LEVEL_COPY).new
	@echo "level $(LEVEL): sources in $(LEVEL_COPY) from rtl/, tb/, model/, expect/ and tests/ with" \
		"$(if $(LEVEL_ECOS),$(LEVEL_ECOS:%=eco/%) and )$(words $(wildcard $(LEVEL_SOURCE)/*.patch)) patches of its own" \
		"$(if $(TRIAL),and $(words $(TRIAL_PATCHES)) of trial $(TRIAL_NAME))"
else ifneq ($(TRIAL),)
$(error a trial applies to a derivative level: give LEVEL as well)
endif

# CONSTRAINTS
# A level with clocks of its own names the prefix of its mode files (LEVEL_CONSTRAINTS), and the others take the
# block's. A trial's SDC lines follow the level's in files that its build folder holds.
LEVEL_CONSTRAINTS ?= icr
SIGNOFF_DEFINES ?=

# The own checks' workload runs at the level's core period, which the level's design file gives every bench run.
LEVEL_BENCH_PLUSARGS ?=
ifeq ($(TRIAL_SDC),)
LEVEL_SDC_FUNC := constraints/$(LEVEL_CONSTRAINTS)_func.sdc
LEVEL_SDC_FLOW := constraints/$(LEVEL_CONSTRAINTS)_flow.sdc
else
LEVEL_SDC_FUNC := $(BUILD)/constraints/func.sdc
LEVEL_SDC_FLOW := $(BUILD)/constraints/flow.sdc
trial_sources = $(foreach file,$(1) $(TRIAL_SDC),source $(abspath $(file))\n)
$(shell mkdir -p $(BUILD)/constraints \
	&& printf '$(call trial_sources,constraints/$(LEVEL_CONSTRAINTS)_func.sdc)' > $(LEVEL_SDC_FUNC).new \
	&& printf '$(call trial_sources,constraints/$(LEVEL_CONSTRAINTS)_flow.sdc)' > $(LEVEL_SDC_FLOW).new \
	&& for file in $(LEVEL_SDC_FUNC) $(LEVEL_SDC_FLOW); do \
		cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; done)
endif
