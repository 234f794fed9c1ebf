# Hand-off views for integration

HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
PYTHON ?= python3
HANDOFF_LEVELS := $(PARTITION) $(TOP)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture mbist
EXTRACTION_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Layers of the top's abstract
ABSTRACT_OBSTRUCTED := M1 M2 M3 M4 M5 M6 M7 M8
ABSTRACT_POWER_LAYER := M9
GDS_EMPTY_CELLS := fakeregfile_* fakeram7_*

# Views, by level
handoff_gds := $(HANDOFF)/$(TOP).gds
handoff_lef := $(HANDOFF)/$(TOP).lef
handoff_libs := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
handoff_netlists := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).v $(HANDOFF)/$(level)_pg.v)
level_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef)
handoff_spefs := $(foreach level,$(HANDOFF_LEVELS),$(call level_spefs,$(level)))
handoff_sdcs := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))
handoff_bist := $(HANDOFF)/bist/bist_program.json $(HANDOFF)/bist/bist_diag_map.csv
handoff_scan := $(HANDOFF)/scan/scan_order.csv $(HANDOFF)/scan/scan_chains.csv
handoff_views := $(handoff_gds) $(handoff_lef) $(handoff_libs) $(HANDOFF)/$(TOP)_arcs.txt \
  $(handoff_netlists) $(handoff_spefs) $(handoff_sdcs) $(handoff_scan) $(handoff_bist)

# Final databases that the views are written from
# They are read, never made, so that the hand-off never starts the flow.
handoff_inputs_$(PARTITION) := $(foreach file,final.odb final.v final.spef scan_chains.txt, \
  $(BUILD)/$(PARTITION)/$(file))
handoff_inputs_$(TOP) := $(foreach file,final.odb final.v final.spef final.def final.gds scan_chains.txt, \
  $(BUILD)/$(TOP)/$(file)) $(BUILD)/$(PARTITION)/$(PARTITION).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(PARTITION)/$(PARTITION)_$(corner).lib)

handoff_env = DESIGN=$(1) LEVEL_DIR=$(BUILD)/$(1) BUILD_DIR=$(BUILD) THREADS=$(HANDOFF_THREADS) \
  SDC_FILE=$(sdc_$(1)) HANDOFF_DIR=$(HANDOFF)
handoff_openroad = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

# Run one step with its log: log name, command, and the views to remove if it fails
# A failed step removes the rule's views, so that no unchecked view is left.
define handoff_step
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff: $(1)"
	@if $(2) > $(HANDOFF)/logs/$(1).log 2>&1; then \
	  echo "handoff: $(1) done"; \
	else \
	  tail -20 $(HANDOFF)/logs/$(1).log; rm -f $(or $(3),$@); \
	  echo "handoff: $(1) failed, see $(HANDOFF)/logs/$(1).log"; exit 1; \
	fi
endef

.PHONY: handoff handoff-inputs

# List the folder and stop on any view that is missing or empty
handoff: $(handoff_views)
	@missing=0; \
	for file in $(handoff_views); do \
	  if [ ! -s $$file ]; then echo "handoff: missing or empty $$file"; missing=1; fi; \
	done; \
	cd $(HANDOFF) && find . -path ./work -prune -o -path ./logs -prune -o -type f ! -name contents.txt \
	  -printf '%12s  %P\n' | sort -k 2 > contents.txt; \
	cat contents.txt; \
	if [ $$missing -ne 0 ]; then echo "handoff: views missing"; exit 1; fi; \
	echo "handoff: $(words $(handoff_views)) views in $(HANDOFF)"

# Record the checksums of a level's final databases, rewritten only when they change
$(HANDOFF)/work/%.sig: handoff-inputs
	@mkdir -p $(@D)
	@for file in $(handoff_inputs_$*); do \
	  if [ ! -s $$file ]; then echo "handoff: no $$file, so the flow has not finished $*"; exit 1; fi; \
	done
	@md5sum $(handoff_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff-inputs:

# GDS of the top with the partitions merged in
$(handoff_gds): $(HANDOFF)/work/$(TOP).sig flow/handoff/check_gds.py
	@mkdir -p $(@D)
	cp $(BUILD)/$(TOP)/final.gds $@
	$(call handoff_step,gds_check,$(KLAYOUT) -zz -r flow/handoff/check_gds.py -rd gds=$@ -rd top=$(TOP) \
	  -rd block=$(PARTITION) -rd copies=4 -rd block_lef=$(BUILD)/$(PARTITION)/$(PARTITION).lef \
	  -rd "empty_allowed=$(GDS_EMPTY_CELLS)")

# Abstract of the top, with the notch left free
$(handoff_lef): $(HANDOFF)/work/$(TOP).sig flow/handoff/abstract.tcl flow/handoff/lef_outline.py \
  flow/handoff/check_abstract.tcl
	$(call handoff_step,lef_write,$(call handoff_env,$(TOP)) $(handoff_openroad) flow/handoff/abstract.tcl)
	$(call handoff_step,lef_outline,$(KLAYOUT) -zz -r flow/handoff/lef_outline.py \
	  -rd raw=$(HANDOFF)/work/$(TOP)_raw.lef -rd def_file=$(BUILD)/$(TOP)/final.def -rd out=$@ \
	  -rd "obstruct=$(ABSTRACT_OBSTRUCTED)" -rd power_layer=$(ABSTRACT_POWER_LAYER))
	$(call handoff_step,lef_check,$(call handoff_env,$(TOP)) ABSTRACT_LEF=$@ \
	  POWER_LAYER=$(ABSTRACT_POWER_LAYER) OBSTRUCTED_LAYERS="$(ABSTRACT_OBSTRUCTED)" \
	  $(handoff_openroad) flow/handoff/check_abstract.tcl)

# Timing model of the top at one corner
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/work/$(TOP).sig flow/handoff/timing_model.tcl
	$(call handoff_step,lib_$*,$(call handoff_env,$(TOP)) CORNER=$* $(handoff_openroad) flow/handoff/timing_model.tcl)

# Check the three models together and list their arcs
$(HANDOFF)/$(TOP)_arcs.txt: $(handoff_libs) flow/handoff/check_liberty.py
	$(call handoff_step,lib_check,$(PYTHON) flow/handoff/check_liberty.py --design $(TOP) \
	  --netlist $(BUILD)/$(TOP)/final.v --report $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner) $(HANDOFF)/$(TOP)_$(corner).lib))

# Netlists, SPEF and constraints of one level
define handoff_level_rules
$(HANDOFF)/$(1).v: $(HANDOFF)/work/$(1).sig
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

$(HANDOFF)/$(1)_pg.v: $(HANDOFF)/work/$(1).sig $(HANDOFF)/$(1).v flow/handoff/netlist.tcl \
  flow/handoff/check_netlist.py
	$$(call handoff_step,netlist_$(1),$$(call handoff_env,$(1)) $$(handoff_openroad) flow/handoff/netlist.tcl)
	$$(call handoff_step,netlist_check_$(1),$$(PYTHON) flow/handoff/check_netlist.py --top $(1) \
	  --netlist $(HANDOFF)/$(1).v --power $$@)

$(call level_spefs,$(1)) &: $(HANDOFF)/work/$(1).sig \
  flow/handoff/spef_corners.py flow/handoff/check_spef.tcl $$(EXTRACTION_RULES)
	$$(call handoff_step,spef_$(1),$$(PYTHON) flow/handoff/spef_corners.py --spef $(BUILD)/$(1)/final.spef \
	  --rules $$(EXTRACTION_RULES) --design $(1) --corners $$(HANDOFF_CORNERS) --out $(HANDOFF), \
	  $(call level_spefs,$(1)))
	$$(call handoff_step,spef_check_$(1),$$(call handoff_env,$(1)) CORNERS="$$(HANDOFF_CORNERS)" \
	  $$(handoff_openroad) flow/handoff/check_spef.tcl,$(call level_spefs,$(1)))

$(HANDOFF)/$(1)_%.sdc: $(HANDOFF)/work/$(1).sig flow/handoff/sdc.tcl flow/handoff/check_sdc.tcl $$(sdc_$(1))
	$$(call handoff_step,sdc_$(1)_$$*,$$(call handoff_env,$(1)) SDC_MODE=$$* $$(handoff_openroad) flow/handoff/sdc.tcl)
	$$(call handoff_step,sdc_check_$(1)_$$*,$$(call handoff_env,$(1)) SDC_MODE=$$* \
	  $$(handoff_openroad) flow/handoff/check_sdc.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

# Memory BIST program and its diagnosis map, from the RTL
$(handoff_bist) &: flow/handoff/bist_program.py $(RTL_FILES) doc/spec.rst doc/interface.rst \
  tb/mangalore_lq_tb.sv
	$(call handoff_step,bist,$(PYTHON) flow/handoff/bist_program.py --out $(HANDOFF)/bist \
	  --doc doc/bist_program.rst,$(handoff_bist))

# Scan chain order of both levels, traced through the final netlists
$(handoff_scan) &: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/work/$(level).sig) flow/handoff/scan_order.py
	$(call handoff_step,scan,$(PYTHON) flow/handoff/scan_order.py --out $(HANDOFF)/scan \
	  --top-netlist $(BUILD)/$(TOP)/final.v --partition-netlist $(BUILD)/$(PARTITION)/final.v,$(handoff_scan))
