# Mangalore-LQ build

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD flow installation that holds platforms/asap7)
endif
export FLOW_HOME

BUILD ?= build
THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
CLOCK_PERIOD_PS ?= 1250

# Constraints read by the timing-driven steps
BANK_SDC ?= flow/sdc/lq_bank.sdc
TOP_SDC ?= flow/sdc/mangalore_lq.sdc

PARTITION := lq_bank
TOP := mangalore_lq
RTL_FILES := rtl/lq_pkg.sv $(filter-out rtl/lq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
COMMON := flow/common.tcl flow/scan.tcl

sdc_lq_bank = $(BANK_SDC)
sdc_mangalore_lq = $(TOP_SDC)
views_lq_bank :=
views_mangalore_lq := $(BUILD)/lq_bank/lq_bank.lef \
  $(foreach corner,slow typical fast,$(BUILD)/lq_bank/lq_bank_$(corner).lib)

# Checkpoint of the partition that its views are written from
BANK_VIEWS_FROM ?= final

.PHONY: all bank top FORCE
all: top
bank: check-bank
top: check-top

# Run one stage, keeping its log and run time
# Each stage reruns only when the content of its inputs changes: the .sig
# file is rewritten only when the checksums of its inputs differ.
define run_stage
	@echo "make: $(1) for $(2)"
	@start=$$(date +%s); \
	if $(3) > $(BUILD)/$(2)/$(1).log 2>&1; then \
	  echo "$$(( $$(date +%s) - $$start )) s" > $(BUILD)/$(2)/$(1).time; \
	  echo "make: $(1) for $(2) done in $$(cat $(BUILD)/$(2)/$(1).time)"; \
	else \
	  tail -20 $(BUILD)/$(2)/$(1).log; echo "make: $(1) for $(2) failed"; exit 1; \
	fi
endef

openroad_env = DESIGN=$(1) LEVEL_DIR=$(BUILD)/$(1) BUILD_DIR=$(BUILD) THREADS=$(THREADS) \
  SDC_FILE=$(sdc_$(1)) KLAYOUT=$(KLAYOUT)

abstract_env = $(call openroad_env,$(1)) CORNER=$(2) VIEW_DB=$(BUILD)/$(1)/$(BANK_VIEWS_FROM).odb

# The top's route and ECO stages also move the cells under markers that stay
marker_repair_lq_bank :=
marker_repair_mangalore_lq := flow/route_repair.tcl flow/route_fresh.tcl

# The top's GDS takes in the partition's
gds_lq_bank :=
gds_mangalore_lq := $(BUILD)/lq_bank/final.gds

yosys_env = DESIGN=$(1) LEVEL_DIR=$(BUILD)/$(1) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  PARTITIONS="$(PARTITION)" RTL_FILES="$(RTL_FILES)"

define level_rules
$(BUILD)/$(2)/%.sig: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $$(filter-out FORCE,$$^); echo "$$(sdc_$(2)) $(CLOCK_PERIOD_PS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(2)/synth.sig: flow/synth.tcl $(RTL_FILES)
$(BUILD)/$(2)/floorplan.sig: $(COMMON) flow/floorplan.tcl $(BUILD)/$(2)/synth.v $(views_$(2))
$(BUILD)/$(2)/pdn.sig: $(COMMON) flow/pdn.tcl $(BUILD)/$(2)/floorplan.odb
$(BUILD)/$(2)/place.sig: $(COMMON) flow/place.tcl $(BUILD)/$(2)/pdn.odb $(sdc_$(2))
$(BUILD)/$(2)/abstract.sig: $(COMMON) flow/abstract.tcl $(BUILD)/$(2)/$(BANK_VIEWS_FROM).odb $(sdc_$(2))
$(BUILD)/$(2)/cts.sig: $(COMMON) flow/cts.tcl $(BUILD)/$(2)/place.odb $(sdc_$(2))
$(BUILD)/$(2)/route.sig: $(COMMON) flow/route.tcl flow/routing_view.tcl $(marker_repair_$(2)) $(BUILD)/$(2)/cts.odb $(sdc_$(2))
$(BUILD)/$(2)/eco.sig: $(COMMON) flow/eco.tcl flow/routing_view.tcl $(marker_repair_$(2)) $(BUILD)/$(2)/route.odb $(sdc_$(2))
$(BUILD)/$(2)/finish.sig: $(COMMON) flow/finish.tcl flow/stream.py $(BUILD)/$(2)/eco.odb $(sdc_$(2)) $(gds_$(2))

$(BUILD)/$(2)/synth.v: $(BUILD)/$(2)/synth.sig
	$$(call run_stage,synth,$(2),$$(call yosys_env,$(2)) $(YOSYS) -c flow/synth.tcl)

$(BUILD)/$(2)/floorplan.odb: $(BUILD)/$(2)/floorplan.sig
	$$(call run_stage,floorplan,$(2),$$(call openroad_env,$(2)) $(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(BUILD)/$(2)/pdn.odb: $(BUILD)/$(2)/pdn.sig
	$$(call run_stage,pdn,$(2),$$(call openroad_env,$(2)) $(OPENROAD) -no_init -exit flow/pdn.tcl)

$(BUILD)/$(2)/place.odb: $(BUILD)/$(2)/place.sig
	$$(call run_stage,place,$(2),$$(call openroad_env,$(2)) $(OPENROAD) -no_init -exit flow/place.tcl)

$(BUILD)/$(2)/cts.odb: $(BUILD)/$(2)/cts.sig
	$$(call run_stage,cts,$(2),$$(call openroad_env,$(2)) $(OPENROAD) -no_init -exit flow/cts.tcl)

$(BUILD)/$(2)/route.odb: $(BUILD)/$(2)/route.sig
	$$(call run_stage,route,$(2),$$(call openroad_env,$(2)) $(OPENROAD) -no_init -exit flow/route.tcl)

$(BUILD)/$(2)/eco.odb: $(BUILD)/$(2)/eco.sig
	$$(call run_stage,eco,$(2),$$(call openroad_env,$(2)) $(OPENROAD) -no_init -exit flow/eco.tcl)

$(BUILD)/$(2)/final.odb $(BUILD)/$(2)/final.gds &: $(BUILD)/$(2)/finish.sig
	$$(call run_stage,finish,$(2),$$(call openroad_env,$(2)) $(OPENROAD) -no_init -exit flow/finish.tcl)

# Write one timing view per corner, each in a session of its own
$(BUILD)/$(2)/$(2).lef $(foreach corner,slow typical fast,$(BUILD)/$(2)/$(2)_$(corner).lib) &: $(BUILD)/$(2)/abstract.sig
	$$(call run_stage,abstract_slow,$(2),$$(call abstract_env,$(2),slow) $(OPENROAD) -no_init -exit flow/abstract.tcl)
	$$(call run_stage,abstract_typical,$(2),$$(call abstract_env,$(2),typical) $(OPENROAD) -no_init -exit flow/abstract.tcl)
	$$(call run_stage,abstract_fast,$(2),$$(call abstract_env,$(2),fast) $(OPENROAD) -no_init -exit flow/abstract.tcl)

# Draw the layout from the GDS
$(BUILD)/$(2)/layout.png: $(BUILD)/$(2)/final.gds flow/picture.py
	$$(call run_stage,picture,$(2),$(KLAYOUT) -zz -r flow/picture.py -rd gds=$$< -rd png=$$@ \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) abstract-$(1) check-$(1)
.PHONY: cts-$(1) route-$(1) eco-$(1) finish-$(1) picture-$(1)
synth-$(1): $(BUILD)/$(2)/synth.v
floorplan-$(1): $(BUILD)/$(2)/floorplan.odb
pdn-$(1): $(BUILD)/$(2)/pdn.odb
place-$(1): $(BUILD)/$(2)/place.odb
abstract-$(1): $(BUILD)/$(2)/$(2).lef
cts-$(1): $(BUILD)/$(2)/cts.odb
route-$(1): $(BUILD)/$(2)/route.odb
eco-$(1): $(BUILD)/$(2)/eco.odb
finish-$(1): $(BUILD)/$(2)/final.gds
picture-$(1): $(BUILD)/$(2)/layout.png

# Hold the placed design to the floorplan and scan targets
check-$(1): $(BUILD)/$(2)/place.odb
	$$(call run_stage,check,$(2),$$(call openroad_env,$(2)) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl)
endef

$(eval $(call level_rules,bank,$(PARTITION)))
$(eval $(call level_rules,top,$(TOP)))

FORCE:

# SRAM views for sign-off, without the kit's placeholder power tables
MACRO_VIEWS := $(foreach macro,fakeregfile_32x46 fakeram7_256x32,$(BUILD)/views/$(macro).lib)
.PHONY: macro-views
macro-views: $(MACRO_VIEWS)
$(BUILD)/views/%.lib: flow/macro_views.py
	@mkdir -p $(@D)
	python3 flow/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

.PHONY: clean-bank clean-top
clean-bank:
	rm -rf $(BUILD)/$(PARTITION)
clean-top:
	rm -rf $(BUILD)/$(TOP)

# Supply feed points for sign-off, generated from the top's power grid
.PHONY: power-sources
power-sources: $(BUILD)/$(TOP)/pdn.odb
	$(call openroad_env,$(TOP)) $(OPENROAD) -no_init -exit flow/power_sources.tcl

# Checks run at every landing
.PHONY: ci
ci:
	tests/ci.sh

# Both levels to GDS, then sign-off and the project's own checks, outside CI
.PHONY: signoff
signoff:
	tests/signoff.sh

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model model

# Own test benches: scan shift and four-state reset check
include tests/tests.mk

# Targets that sign-off does not measure, and flat timing
include tests/targets.mk
include flow/handoff.mk

# Picture of the placed top for the README (doc/images/mangalore_lq_placed.png)
.PHONY: picture-placed
picture-placed: $(BUILD)/$(TOP)/place.odb
	PICTURE_DB=$< PICTURE_PNG=doc/images/mangalore_lq_placed.png \
	  $(OPENROAD) -python -no_init -exit doc/images/placed_picture.py
