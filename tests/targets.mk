# Targets that sign-off does not measure

BANK_BUILD ?= build/lq_bank
TOP_BUILD ?= build/mangalore_lq
TARGETS_OUT ?= build/targets
TARGETS_THREADS ?= 2
STA ?= sta
OPENROAD ?= openroad
PYTHON ?= python3

# Inputs, all from the final views unless given
BANK_NETLIST ?= $(BANK_BUILD)/final.v
TOP_NETLIST ?= $(TOP_BUILD)/final.v
BANK_SPEF ?= $(BANK_BUILD)/final.spef
TOP_SPEF ?= $(TOP_BUILD)/final.spef
BANK_CHAINS ?= $(BANK_BUILD)/scan_chains.txt
TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.txt
BANK_START_DB ?= $(BANK_BUILD)/floorplan.odb
BANK_FINAL_DB ?= $(BANK_BUILD)/final.odb
TOP_FINAL_DB ?= $(TOP_BUILD)/final.odb
BANK_REPORT ?= build/signoff/lq_bank/report.json
TOP_REPORT ?= build/signoff/mangalore_lq/report.json
BANK_TIMING_SDC ?= flow/sdc/lq_bank.sdc
TOP_TIMING_SDC ?= flow/sdc/mangalore_lq.sdc

TARGETS_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TARGETS_LEFS = $(foreach vt,L R SL,$(TARGETS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TARGETS_LEF_DIR)/fakeregfile_32x46.lef $(TARGETS_LEF_DIR)/fakeram7_256x32.lef

TARGET_CHECKS := slvt utilization gaps scan ir clock-skew flat

# Run one check, keeping its output: name, command
define target_run
	@mkdir -p $(TARGETS_OUT)
	@{ $(2) 2>&1; echo $$? > $(TARGETS_OUT)/$(1).status; } | tee $(TARGETS_OUT)/$(1).log
	@exit $$(cat $(TARGETS_OUT)/$(1).status)
endef

# Record the checksums of a session's inputs, rewritten only when they change
# The inputs are read, never made, so that a check never starts the flow.
define inputs_sig
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: targets targets-inputs $(addprefix targets-,$(TARGET_CHECKS))

# Run every check, each whatever the others gave
targets:
	@failed=""; \
	for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets: failed:$$failed"; exit 1; fi; \
	echo "targets: every check passed"

targets-slvt:
	$(call target_run,slvt,$(PYTHON) tests/targets/slvt_share.py --partition-netlist $(BANK_NETLIST) \
	  --top-netlist $(TOP_NETLIST) --lef $(TARGETS_LEFS))

targets-utilization:
	$(call target_run,utilization,TARGET_START_DB=$(BANK_START_DB) TARGET_FINAL_DB=$(BANK_FINAL_DB) \
	  TARGET_START_PCT=52 TARGET_TOLERANCE_PCT=1 $(OPENROAD) -no_init -no_splash -exit tests/targets/utilization.tcl)

targets-gaps:
	$(call target_run,gaps,TARGET_TOP_DB=$(TOP_FINAL_DB) TARGET_GAP_UM=12 \
	  $(OPENROAD) -no_init -no_splash -exit tests/targets/top_gaps.tcl)

targets-scan:
	$(call target_run,scan,$(PYTHON) tests/targets/scan_lengths.py \
	  --partition-netlist $(BANK_NETLIST) --partition-chains $(BANK_CHAINS) \
	  --top-netlist $(TOP_NETLIST) --top-chains $(TOP_CHAINS) --lef $(TARGETS_LEFS))

targets-ir:
	$(call target_run,ir,$(PYTHON) tests/targets/ir_levels.py \
	  --partition-report $(BANK_REPORT) --top-report $(TOP_REPORT))

# Timing sessions, one mode and corner each
# A session reruns only when its inputs change, and writes its results last.
FLAT_DIR = $(TARGETS_OUT)/flat
CLOCK_DIR = $(TARGETS_OUT)/clock
FLAT_MODES ?= func shift capture mbist
TARGET_CORNERS ?= slow fast
FLAT_SPEF = $(FLAT_DIR)/flat.spef
session_inputs = flow/flat_timing.tcl flow/common.tcl /opt/signoff/sdc.tcl

targets-inputs:

$(FLAT_DIR)/inputs.sig: targets-inputs
	$(call inputs_sig,$(session_inputs) $(TOP_TIMING_SDC) $(BANK_NETLIST) $(TOP_NETLIST) $(BANK_SPEF) $(TOP_SPEF) \
	  tests/targets/stitch_spef.py)

# Join each partition's parasitics to the top's at the partition pins
$(FLAT_SPEF): $(FLAT_DIR)/inputs.sig
	@echo "targets: stitching $(BANK_SPEF) into $(TOP_SPEF)"
	$(PYTHON) tests/targets/stitch_spef.py --top $(TOP_SPEF) --partition $(BANK_SPEF) \
	  --instances u_bank0 u_bank1 u_bank2 u_bank3 --out $@.new > $(FLAT_DIR)/stitch.log 2>&1 \
	  || { cat $(FLAT_DIR)/stitch.log; exit 1; }
	@cat $(FLAT_DIR)/stitch.log
	@mv $@.new $@

$(CLOCK_DIR)/lq_bank.sig: targets-inputs
	$(call inputs_sig,$(session_inputs) $(BANK_TIMING_SDC) $(BANK_NETLIST) $(BANK_SPEF))

$(CLOCK_DIR)/mangalore_lq.sig: targets-inputs
	$(call inputs_sig,$(session_inputs) $(TOP_TIMING_SDC) $(TOP_NETLIST) $(TOP_SPEF) \
	  $(foreach corner,$(TARGET_CORNERS),$(BANK_BUILD)/lq_bank_$(corner).lib))

# Run one session: output, settings
# A session that stops leaves no results, which the summary then reports.
define timing_session
	@echo "targets: timing session $(1)"
	@mkdir -p $(dir $(1))
	@if $(2) TIMING_OUT=$(1) $(STA) -threads $(TARGETS_THREADS) -no_init -no_splash -exit flow/flat_timing.tcl \
	  > $(1).log 2>&1; then grep '^flat: wrote' $(1).log; else grep -v '^Warning' $(1).log | tail -20; fi
endef

$(FLAT_DIR)/%.txt: $(FLAT_DIR)/inputs.sig $(FLAT_SPEF)
	$(call timing_session,$(FLAT_DIR)/$*,TIMING_TOP=mangalore_lq TIMING_NETLISTS="$(BANK_NETLIST) $(TOP_NETLIST)" \
	  TIMING_SPEFS="$(FLAT_SPEF)" TIMING_SDC=$(TOP_TIMING_SDC) \
	  TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)))

$(CLOCK_DIR)/lq_bank_%.txt: $(CLOCK_DIR)/lq_bank.sig
	$(call timing_session,$(CLOCK_DIR)/lq_bank_$*,TIMING_TOP=lq_bank TIMING_NETLISTS=$(BANK_NETLIST) \
	  TIMING_SPEFS=$(BANK_SPEF) TIMING_SDC=$(BANK_TIMING_SDC) TIMING_CORNER=$* TIMING_PATHS=0)

$(CLOCK_DIR)/mangalore_lq_%.txt: $(CLOCK_DIR)/mangalore_lq.sig
	$(call timing_session,$(CLOCK_DIR)/mangalore_lq_$*,TIMING_TOP=mangalore_lq TIMING_NETLISTS=$(TOP_NETLIST) \
	  TIMING_SPEFS=$(TOP_SPEF) TIMING_SDC=$(TOP_TIMING_SDC) TIMING_CORNER=$* TIMING_PATHS=0 \
	  TIMING_EXTRA_LIBS=$(BANK_BUILD)/lq_bank_$*.lib)

flat_sessions = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(TARGET_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))
level_sessions = $(foreach level,lq_bank mangalore_lq,$(foreach corner,$(TARGET_CORNERS),$(CLOCK_DIR)/$(level)_$(corner).txt))

targets-flat: $(flat_sessions)
	$(call target_run,flat,$(PYTHON) tests/targets/flat_timing.py --dir $(FLAT_DIR) \
	  --modes $(FLAT_MODES) --corners $(TARGET_CORNERS))

# Skew at each level alone, and across the hierarchy from the flat sessions
SKEW_CLOCKS = --clocks lq_bank clk --clocks mangalore_lq clk,reg_clk,tck --clocks flat clk,reg_clk,tck

targets-clock-skew: $(level_sessions) $(foreach corner,$(TARGET_CORNERS),$(FLAT_DIR)/func_$(corner).txt)
	$(call target_run,clock-skew,$(PYTHON) tests/targets/clock_skew.py \
	  $(SKEW_CLOCKS) \
	  $(foreach corner,$(TARGET_CORNERS),--session lq_bank $(corner) $(CLOCK_DIR)/lq_bank_$(corner).txt) \
	  $(foreach corner,$(TARGET_CORNERS),--session mangalore_lq $(corner) $(CLOCK_DIR)/mangalore_lq_$(corner).txt) \
	  $(foreach corner,$(TARGET_CORNERS),--session flat $(corner) $(FLAT_DIR)/func_$(corner).txt))
