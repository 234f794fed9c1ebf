# Scan shift and four-state checks

BUILD ?= build
YOSYS ?= yosys
IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3

CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
ICG_MODEL := tests/xcheck/icg_cell.v
MACRO_MODELS := sim/lq_macro_fault_pkg.sv sim/fakeregfile_32x46.sv sim/fakeram7_256x32.sv
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY = $(foreach vt,LVT RVT SLVT, \
  $(sort $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib.gz)) \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Hide the simulator's notes on constant selects, which every package function draws
quiet_compile = $(IVERILOG) $(1) > $(2) 2>&1 || { grep -v 'sorry: constant selects' $(2); exit 1; }

# Build behavioral cell models from the slow-corner Liberty files
# The ICG cell has only a state table there, so its model is the project's own.
$(CELL_MODELS): tests/tests.mk
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/cells.log -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"
	@echo "checks: $$(grep -c '^module' $@) cell models in $@"

# Scan shift through every chain of a placed or final netlist
LEVEL ?= lq_bank
NETLIST ?= $(BUILD)/$(LEVEL)/place.v
CHAINS ?= $(dir $(NETLIST))scan_chains.txt
PARTITION_NETLIST ?= $(BUILD)/lq_bank/place.v
PARTITION_CHAINS ?= $(dir $(PARTITION_NETLIST))scan_chains.txt
SCAN_CUT ?= 2
SCAN_DIR = $(CHECKS_DIR)/scan/$(LEVEL)

ifeq ($(LEVEL),mangalore_lq)
scan_partitions = --netlist $(PARTITION_NETLIST) \
  $(foreach entry,u_bank0:8 u_bank1:14 u_bank2:20 u_bank3:26,--chains $(PARTITION_CHAINS):$(entry))
scan_partition_netlist = $(PARTITION_NETLIST)
endif
scan_arguments = --netlist $(NETLIST) --top $(LEVEL) --chains $(CHAINS) $(scan_partitions)

# Compile and run a scan bench: directory, netlist
define scan_run
	$(call quiet_compile,-g2012 -o $(1)/scan_shift.vvp -s scan_shift_tb $(1)/scan_shift_tb.v \
	  $(CELL_MODELS) $(ICG_MODEL) $(MACRO_MODELS) $(2) $(scan_partition_netlist),$(1)/compile.log)
	@start=$$(date +%s); \
	$(VVP) -n $(1)/scan_shift.vvp | tee $(1)/scan_shift.log; \
	echo "checks: scan shift simulation took $$(( $$(date +%s) - $$start )) s"
endef

.PHONY: scan-shift scan-shift-bad
scan-shift: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan/scan_bench.py $(scan_arguments) --out $(SCAN_DIR)/scan_shift_tb.v
	$(call scan_run,$(SCAN_DIR),$(NETLIST))
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

# Cut one chain in a copy of the netlist and expect the bench to fail
scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/bad
	$(PYTHON) tests/scan/scan_bench.py $(scan_arguments) --out $(SCAN_DIR)/bad/scan_shift_tb.v \
	  --cut-chain $(SCAN_CUT) --cut-out $(SCAN_DIR)/bad/netlist.v
	$(call scan_run,$(SCAN_DIR)/bad,$(SCAN_DIR)/bad/netlist.v)
	@if grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/bad/scan_shift.log; then \
	  echo "checks: the cut chain at scan_in[$(SCAN_CUT)] was caught"; \
	else \
	  echo "checks: the cut chain at scan_in[$(SCAN_CUT)] was not caught"; exit 1; \
	fi

# Four-state check of the RTL from reset through random traffic
XCHECK_RTL ?= rtl
XCHECK_CYCLES ?= 3000
XCHECK_SEED ?= 1
XCHECK_DROP ?= lq_merge.sv:vio_valid
XCHECK_DIR = $(CHECKS_DIR)/xcheck

# Compile and run the X bench on an RTL folder: directory, RTL folder
define xcheck_run
	$(call quiet_compile,-g2012 -o $(1)/xcheck.vvp -s xcheck_tb $(ICG_MODEL) $(MACRO_MODELS) \
	  $(2)/lq_pkg.sv $$(ls $(2)/*.sv | grep -v '/lq_pkg.sv$$') tests/xcheck/xcheck_tb.sv,$(1)/compile.log)
	@start=$$(date +%s); \
	$(VVP) -n $(1)/xcheck.vvp +cycles=$(XCHECK_CYCLES) +seed=$(XCHECK_SEED) | tee $(1)/xcheck.log; \
	echo "checks: four-state simulation took $$(( $$(date +%s) - $$start )) s"
endef

.PHONY: xcheck xcheck-bad
xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,$(XCHECK_DIR),$(XCHECK_RTL))
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# Remove one reset in a copy of the RTL and expect the bench to fail
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad
	@mkdir -p $(XCHECK_DIR)/bad
	$(PYTHON) tests/xcheck/drop_reset.py --source $(XCHECK_RTL) --out $(XCHECK_DIR)/bad/rtl --target $(XCHECK_DROP)
	$(call xcheck_run,$(XCHECK_DIR)/bad,$(XCHECK_DIR)/bad/rtl)
	@if grep -q '^XCHECK FAIL' $(XCHECK_DIR)/bad/xcheck.log; then \
	  echo "checks: the removed reset ($(XCHECK_DROP)) was caught"; \
	else \
	  echo "checks: the removed reset ($(XCHECK_DROP)) was not caught"; exit 1; \
	fi
