# CLOCK TREE AND ROUTING
# Stages 6 to 10 follow the placement stages with the same stamps: each runs again only when the hash
# of its inputs changes (the previous database, its script, the shared setup and settings, the
# constraints and the tool's version).
ROUTE_COMMON := $(PNR_COMMON) flow/route_settings.tcl flow/route_setup.tcl $(wildcard $(PNR_LEVEL)/route_settings.tcl)
ROUTE_THREADS ?= 8
ROUTE_FINAL := $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef
ROUTE_GDS := $(PNR_DIR)/final.gds
ROUTE_PICTURE := $(PNR_DIR)/final.png
SPARE_PICTURE := $(PNR_DIR)/spares.png
TRUNK_PICTURE := $(PNR_DIR)/trunk.png
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
# The memories' views as the flow takes them: the platform's copy first, else the kit's
MACRO_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS := $(foreach master,$(MACRO_MASTERS),$(firstword $(wildcard $(KIT_PLATFORM)/lef/$(master).lef $(SRAM_LEF)/$(master).lef)))

.PHONY: cts global-route detail-route timing-eco final gds spare-picture trunk-picture

# stage, inputs beside the previous database, threads
define route_stage
$(PNR_DIR)/$(1).hash: $(2) pnr-hash
	@mkdir -p $(PNR_DIR)/logs
	@{ $(PNR_TOOL); sha256sum $(sort $(2) flow/$(1).tcl $(ROUTE_COMMON)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).hash
	@echo "routing stage $(1)"
	@$(PNR_ENV) laypnr -threads $(3) -no_init -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/$(1).log; exit 1; }
	@grep -E '^(FLOORPLAN|CONSTANTS|TAP|BRANCH|FINE|BALANCE|REGION|LATENCY|BACK|ROUTE|SETUP|HOLD|LIMITS|ANTENNA|DRC|ECO|STAGE)' \
		$(PNR_DIR)/logs/$(1).log | grep -v '^LATENCY' || true
endef

$(eval $(call route_stage,6_cts,$(PNR_DIR)/5_detail_place.odb $(PNR_SDC_FILES),$(PNR_THREADS)))
$(eval $(call route_stage,7_global_route,$(PNR_DIR)/6_cts.odb $(PNR_SDC_FILES),$(PNR_THREADS)))
$(eval $(call route_stage,8_detail_route,$(PNR_DIR)/7_global_route.odb,$(ROUTE_THREADS)))
$(eval $(call route_stage,9_eco,$(PNR_DIR)/8_detail_route.odb $(PNR_SDC_FILES),$(ROUTE_THREADS)))
$(eval $(call route_stage,10_finish,$(PNR_DIR)/9_eco.odb $(PNR_SDC_FILES),$(PNR_THREADS)))

$(PNR_DIR)/6_cts.def $(PNR_DIR)/6_cts.v: $(PNR_DIR)/6_cts.odb
	@test -s $@

$(ROUTE_FINAL): $(PNR_DIR)/10_finish.odb
	@test -s $@

# The routed database with the cells' and memories' layouts, in KLayout; the DEF and the GDS follow. A level
# may name macros whose own structures take a suffix (GDS_OWN_MACROS, GDS_OWN_SUFFIX); the block names none.
GDS_OWN_MACROS ?=
GDS_OWN_SUFFIX ?=
GDS_MERGE = GDS_TOP=$(SYNTH_TOP) GDS_MAP=$(KIT_PLATFORM)/sg13g2.map GDS_MACROS="$(KIT_PLATFORM)/gds $(SRAM_GDS)" \
	GDS_LEFS="$(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)" \
	GDS_CELLS="$(KIT_PLATFORM)/gds/sg13g2_stdcell.gds" GDS_OWN_MACROS="$(GDS_OWN_MACROS)" \
	GDS_OWN_SUFFIX="$(GDS_OWN_SUFFIX)" klayout -zz -r flow/merge_gds.py

$(ROUTE_GDS): $(PNR_DIR)/final.def flow/merge_gds.py $(wildcard $(LEVEL_SOURCE)/level.mk)
	GDS_DEF=$(PNR_DIR)/final.def GDS_OUT=$@ $(GDS_MERGE) > $(PNR_DIR)/logs/merge_gds.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/merge_gds.log; exit 1; }
	@grep -E '^(GDS|PINS)' $(PNR_DIR)/logs/merge_gds.log || true

$(ROUTE_PICTURE): $(PNR_DIR)/final.def flow/picture.tcl
	PNR_BUILD=$(PNR_DIR) PNR_PICTURE_DEF=$< PNR_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/final_picture.log; exit 1; }
	@test -s $@

# The spare groups over the routed layout, flops coloured by clock
$(SPARE_PICTURE): $(PNR_DIR)/final.def flow/spare_picture.tcl
	PNR_BUILD=$(PNR_DIR) PNR_PICTURE_DEF=$< PNR_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/spare_picture.tcl > $(PNR_DIR)/logs/spare_picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/spare_picture.log; exit 1; }
	@test -s $@

# The clk_core trunk's routed nets over the macros, each buffer labelled by its node
$(TRUNK_PICTURE): $(PNR_DIR)/final.def flow/trunk_picture.tcl
	PNR_BUILD=$(PNR_DIR) PNR_PICTURE_DEF=$< PNR_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/trunk_picture.tcl > $(PNR_DIR)/logs/trunk_picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/trunk_picture.log; exit 1; }
	@test -s $@

cts: $(PNR_DIR)/6_cts.def
global-route: $(PNR_DIR)/7_global_route.odb
detail-route: $(PNR_DIR)/8_detail_route.odb
timing-eco: $(PNR_DIR)/9_eco.odb
final: $(ROUTE_FINAL) $(ROUTE_PICTURE) $(SPARE_PICTURE)
spare-picture: $(SPARE_PICTURE)
trunk-picture: $(TRUNK_PICTURE)
gds: $(ROUTE_GDS)

# BANK READ PATH
# The worst setup path from the banks' read data into their capture registers, with full clock paths, read
# on a routed database as the finishing stage times it. PNR_DIR may name another build's routed folder,
# which is only read.
BANK_READ_DIR ?= $(BUILD)/bank_read
BANK_READ_DATABASE ?= final.odb

.PHONY: bank-read-path
bank-read-path:
	@test -s $(PNR_DIR)/$(BANK_READ_DATABASE) -a -s $(PNR_DIR)/final.spef \
		|| { echo "no routed database with its SPEF in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(BANK_READ_DIR)
	@$(PNR_ENV) BANK_READ_DATABASE=$(BANK_READ_DATABASE) BANK_READ_REPORT=$(BANK_READ_DIR)/bank_read_path.rpt \
		laypnr -threads $(PNR_THREADS) -no_init -exit scripts/bank_read_path.tcl > $(BANK_READ_DIR)/bank_read_path.log 2>&1 \
		|| { tail -n 20 $(BANK_READ_DIR)/bank_read_path.log; exit 1; }
	@grep -E '^(BANKS|PATH|BANK) ' $(BANK_READ_DIR)/bank_read_path.log

# HOLD BY PATH CLASS
# make hold-classes HOLD_SIGNOFF=FOLDER compares the flow's hold slack on the routed database with that of a sign-off
# run's hold reports, path by path, and gives the difference per class.
HOLD_SIGNOFF ?=
HOLD_DIR := $(PNR_DIR)/hold_classes

.PHONY: hold-classes
hold-classes:
	@test -n "$(HOLD_SIGNOFF)" || { echo "make hold-classes HOLD_SIGNOFF=FOLDER, a sign-off run's --out folder"; exit 1; }
	@test -s $(PNR_DIR)/10_finish.odb -a -s $(PNR_DIR)/final.spef \
		|| { echo "no routed database with its SPEF in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	python3 scripts/hold_classes.py paths --signoff $(HOLD_SIGNOFF) --paths $(HOLD_DIR)/paths.tsv
	@$(PNR_ENV) HOLD_DATABASE=10_finish.odb HOLD_SPEF=$(PNR_DIR)/final.spef HOLD_MEMORIES=$(HOLD_DIR)/memories.txt \
		HOLD_PATHS=$(HOLD_DIR)/paths.tsv HOLD_FLOW=$(HOLD_DIR)/flow.tsv \
		laypnr -threads $(PNR_THREADS) -no_init -exit scripts/hold_classes.tcl > $(HOLD_DIR)/session.log 2>&1 \
		|| { tail -n 20 $(HOLD_DIR)/session.log; echo "FAIL hold_classes: can't run the timer"; exit 1; }
	python3 scripts/hold_classes.py compare --paths $(HOLD_DIR)/paths.tsv --flow $(HOLD_DIR)/flow.tsv \
		--memories $(HOLD_DIR)/memories.txt --out $(HOLD_DIR)/table.txt

# SLACK BY CLASS
# Setup slack at the slow corner by path class (bank read, gate enables by region and from ports, event input,
# merge loop, crossings, the rest) on one stage's database: the placed one by default, or CLASS_STAGE. Paths
# under CLASS_SLACK_MAX ns are read.
CLASS_STAGE ?= 5_detail_place
CLASS_SLACK_MAX ?= 10.0
CLASS_DIR := $(BUILD)/slack_classes

.PHONY: slack-classes
slack-classes: $(PNR_DIR)/$(CLASS_STAGE).odb
	@mkdir -p $(CLASS_DIR)
	@$(PNR_ENV) CLASS_DATABASE=$(CLASS_STAGE).odb CLASS_REPORT=$(CLASS_DIR)/$(CLASS_STAGE).tsv CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) \
		laypnr -threads $(PNR_THREADS) -no_init -exit scripts/slack_classes.tcl > $(CLASS_DIR)/$(CLASS_STAGE).log 2>&1 \
		|| { tail -n 20 $(CLASS_DIR)/$(CLASS_STAGE).log; echo "FAIL slack_classes: can't run the timer"; exit 1; }
	@grep -E '^(CLASS|CLASSES) ' $(CLASS_DIR)/$(CLASS_STAGE).log
	@grep -q '^CLASSES ' $(CLASS_DIR)/$(CLASS_STAGE).log || { echo "FAIL slack_classes: no table"; exit 1; }
