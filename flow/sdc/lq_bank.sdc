# Load queue bank constraints

# Mode
# Sign-off sets sdc_mode for each of its modes. The flow reads this file alone and gets func.
if {![info exists sdc_mode]} {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture mbist}} {
  error "sdc_mode must be func, shift, capture or mbist, not $sdc_mode"
}

# Period
# The tester shifts clk at 100 MHz.
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1250
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode pins
# In shift scan_en stays free, so that its budget is timed to every scan enable and clock gate.
if {$sdc_mode eq "capture"} {
  # Hold scan_en low, as the tester does between shifts
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode ne "shift"} {
  # Hold scan_en low, as the core ties it in use and in BIST
  set_case_analysis 0 [get_ports scan_en]
}

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Input drivers, and the edges that the top gives
# The timing views have no slew index, so their arcs hold only for the edges that they
# were written at (route-49c's top gave 250 ps on three clock pins and up to 274 ps on
# data pins at SS, and flat timing found bank 3's paths 31 to 57 ps worse than its
# views). The flow sets budget_edges, so the partition is built and its views written
# at the transitions below, which the views also give the top as pin limits. Data pins
# take the fastest edge for hold. Sign-off reads the drivers instead, and views carry
# no driver, because write_timing_model would add the clock driver's delay to every arc.
set ::partition_clock_slew 40
set ::partition_input_slew 150
if {[info exists ::budget_edges] && $::budget_edges} {
  set data_inputs [all_inputs -no_clocks]
  set_input_transition $::partition_clock_slew [get_ports clk]
  set_input_transition -max $::partition_input_slew $data_inputs
  set_input_transition -min 0 $data_inputs
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the payload register files further, since they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Port budgets
# A bank pin is up to 400 ps of top-level wire from the register that drives or takes it.
# Probes and snoops come from the top's fan-out register with nothing in between. The top's
# clock tree run put bank 3's farthest probe pin 356 ps after the fan-out register's clock
# (83 ps clock to output and 273 ps of buffered wire), so the probes get 450 ps with about
# 50 ps left for routing and the skew between the levels. That leaves the filter test and
# the key registers' clock-gate enables 770 ps after the 30 ps uncertainty, which they need,
# since the tree clocks those gates ahead of the registers. filter_enable joins the filter
# test, so it has the same budget. Load-pipe writes come from the top's route register in
# the same way and also feed the filter test's bypass in that cycle, so they get the probes'
# budget too.
# Route-50d moved 20 ps of the probes' budget from the top to the partition (450 to 430 ps).
# Its partition missed the key clock gates' enables by 3.5 ps at sign-off (pr1_line[8]),
# while its top, which clocks the fan-out registers about 80 ps after the partitions'
# registers (561 ps against 273 ps at bank 3's clock pin and about 210 ps inside), kept
# 52.4 ps on its worst probe path to a bank pin at global route.
# Every output leaves a register at most 300 ps after the clock, which leaves the top 950 ps
# for the wire and the four-way merge or the event count. An input that only loads the
# bank's input register arrives by 750 ps, which covers 300 + 400 ps from a register in
# another bank (the BIST fail chain) with 50 ps to spare, and leaves 470 ps to reach it.
set probe_inputs [get_ports {pr0_* pr1_* sn_* filter_enable lw0_* lw1_* lw2_*}]
set register_inputs [get_ports {rst_n dsp_* rt_* flush_* release_valid bist_*}]
set register_inputs [get_ports -filter "direction == input" $register_inputs]
set register_outputs [get_ports {cand_* filter_skip* bist_diag_out}]

# Probes and snoops
set_input_delay {*}$clk_outside -max 430 $probe_inputs
# The earliest of these inputs arrives 30 ps after the mean clock arrival. At 0 ps the
# hold repair put buffers on the input nets ahead of the fan-out to the key registers
# (hold5133, a BUFx2 of 69 ps at the 150 ps edge, on pr1_line[14] before its path to the
# key clock gates' enables), which cost the setup paths that share the net. Route-50d's
# top at global route, FF, brought the earliest probe, snoop or load-write bit to a bank
# pin 349.1 ps after the clock source (u_bank2/pr1_from[2]), 46 ps after that bank's mean
# register clock (its pin at 182.0 ps, and 121.1 ps inside at the partition's clock tree
# stage); the other banks had 57, 58 and 63 ps. The top's sign-off checks the hold arcs of
# the views at these pins, and the flat timing run checks the paths whole.
set_input_delay {*}$clk_outside -min 30 $probe_inputs

# Dispatch, retire, load writes and the BIST bus
set_input_delay {*}$clk_outside -max 750 $register_inputs
set_input_delay {*}$clk_outside -min 0 $register_inputs

# Candidate, filter events and the BIST fail chain
set_output_delay {*}$clk_outside -max 950 $register_outputs
set_output_delay {*}$clk_outside -min 0 $register_outputs

# Scan
# The top's scan pins have 8 ns each way, and the top's wire to a bank takes up to 400 ps more.
set_input_delay {*}$clk_outside -max 8400 [get_ports {scan_in* scan_en}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$clk_outside -max 8400 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
if {$sdc_mode ne "shift"} {
  # Hold scan_in outside shift, where no flop samples it because scan_en is low
  set_case_analysis 0 [get_ports scan_in*]

  # Leave scan_out untimed outside shift, because the tester strobes it only while shifting
  set_false_path -to [get_ports scan_out*]
}
