# Mangalore-LQ top-level constraints

# Mode
# Sign-off sets sdc_mode for each of its modes. The flow reads this file alone and gets func.
if {![info exists sdc_mode]} {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture mbist}} {
  error "sdc_mode must be func, shift, capture or mbist, not $sdc_mode"
}

# Periods
# The tester shifts clk and reg_clk at 100 MHz.
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
} else {
  set clk_period 1250
  set reg_clk_period 5000
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Test mode pins
# In shift scan_en and test_mode stay free, so that their 8 ns budgets are timed to every scan
# enable, clock gate and reset select that they reach.
if {$sdc_mode eq "capture"} {
  # Hold scan_en low and test_mode high, as the tester does between shifts
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode ne "shift"} {
  # Hold scan_en and test_mode low, as the core ties them in use and in BIST
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
# Timing views are written without drivers, because write_timing_model would add the
# clock driver's delay to every arc.
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the store-set SRAM further, since it has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port groups by direction
proc inputs_of {patterns} {
  return [get_ports -filter "direction == input" $patterns]
}
proc outputs_of {patterns} {
  return [get_ports -filter "direction == output" $patterns]
}

# Functional data pins of a clock's flops
proc flop_data_pins {clock} {
  return [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "lib_pin_name == D"]
}

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]
set tck_outside [at_mean_arrival tck]

# Dispatch and retire
set_input_delay {*}$clk_outside -max 500 [inputs_of {dsp_* rt_*}]
set_input_delay {*}$clk_outside -min 0 [inputs_of {dsp_* rt_*}]
set_output_delay {*}$clk_outside -max 500 [outputs_of {dsp_* rt_*}]
set_output_delay {*}$clk_outside -min 0 [outputs_of {dsp_* rt_*}]

# Violation
set_input_delay {*}$clk_outside -max 600 [inputs_of {vio_*}]
set_input_delay {*}$clk_outside -min 0 [inputs_of {vio_*}]
set_output_delay {*}$clk_outside -max 600 [outputs_of {vio_*}]
set_output_delay {*}$clk_outside -min 0 [outputs_of {vio_*}]

# Load pipes and store probes
set_input_delay {*}$clk_outside -max 450 [inputs_of {lp0_* lp1_* lp2_* sp0_* sp1_*}]
set_input_delay {*}$clk_outside -min 0 [inputs_of {lp0_* lp1_* lp2_* sp0_* sp1_*}]
set_output_delay {*}$clk_outside -max 450 [outputs_of {lp0_* lp1_* lp2_* sp0_* sp1_*}]
set_output_delay {*}$clk_outside -min 0 [outputs_of {lp0_* lp1_* lp2_* sp0_* sp1_*}]

# Snoop
set_input_delay {*}$clk_outside -max 650 [inputs_of {sn_*}]
set_input_delay {*}$clk_outside -min 0 [inputs_of {sn_*}]
set_output_delay {*}$clk_outside -max 650 [outputs_of {sn_*}]
set_output_delay {*}$clk_outside -min 0 [outputs_of {sn_*}]

# Scan
set_input_delay {*}$clk_outside -max 8000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$clk_outside -max 8000 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
if {$sdc_mode ne "shift"} {
  # Hold scan_in outside shift, where no flop samples it because scan_en is low
  set_case_analysis 0 [get_ports scan_in*]

  # Leave scan_out untimed outside shift, because the tester strobes it only while shifting
  set_false_path -to [get_ports scan_out*]
}

# Core reset
# rst_n is asynchronous to clk and enters through a two-flop synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Register port
set_input_delay {*}$reg_clk_outside -max 2000 [inputs_of {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_clk_outside -min 0 [inputs_of {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_clk_outside -max 2000 [outputs_of {reg_*}]
set_output_delay {*}$reg_clk_outside -min 0 [outputs_of {reg_*}]

# Register port reset
# reg_rst_n is asynchronous to reg_clk and enters through a two-flop synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# TAP
# trst_n clears the TAP asynchronously, and its release is timed against tck like tms.
set_input_delay {*}$tck_outside -max 8000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tck_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# Register port handshake
# reg_clk and clk are asynchronous. The request and acknowledge cross through two-flop
# synchronizers, and the access fields and read data are held stable while they are sampled.
# In shift the tester drives both clocks from one shift clock with their rising edges together
# at the pins. The crossings are then bounded from register to functional D pin alone. The scan
# paths between the two clocks, each through a lockup latch, and the paths from test_mode into
# the register port's reset keep their setup and hold against the shift clock.
if {$sdc_mode eq "shift"} {
  set from_clk [all_registers -clock clk]
  set from_reg_clk [all_registers -clock reg_clk]
  set to_clk [flop_data_pins clk]
  set to_reg_clk [flop_data_pins reg_clk]
} else {
  set from_clk [get_clocks clk]
  set from_reg_clk [get_clocks reg_clk]
  set to_clk [all_registers -clock clk]
  set to_reg_clk [all_registers -clock reg_clk]
}
set_max_delay 1250 -ignore_clock_latency -from $from_reg_clk -to $to_clk
set_false_path -hold -from $from_reg_clk -to $to_clk
set_max_delay 1250 -ignore_clock_latency -from $from_clk -to $to_reg_clk
set_false_path -hold -from $from_clk -to $to_reg_clk

# TAP and BIST controller
# tck and clk are asynchronous. The start request, the status and the Test-Logic-Reset flag
# cross through two-flop synchronizers, and the fail records are held stable once done has
# crossed. In shift the bound starts at clk's registers, so that test_mode's release of the
# TAP reset keeps its 8 ns budget against the shift clock.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [all_registers -clock clk]
set_false_path -hold -from [get_clocks tck] -to [all_registers -clock clk]
set_max_delay 1250 -ignore_clock_latency -from $from_clk -to [all_registers -clock tck]
set_false_path -hold -from $from_clk -to [all_registers -clock tck]
