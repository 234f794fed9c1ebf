# Placement and scan stitching

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
open_stage $build/pdn.odb
set started [clock seconds]

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $place_density
puts "place: global placement took [expr {[clock seconds] - $started}] s"

# Stitch the chains in placement order
set record [scan_stitch $scan_chain_count $is_partition]
write_scan_chains $record $build/scan_chains.txt

# Stop on untimed endpoints or inputs
# OpenSTA counts a path bounded only by set_max_delay from an asynchronous port
# as unconstrained, so the reset ports and the synchronizers behind them pass.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops
set setup_report [sta::redirect_string_end]
puts $setup_report
set untimed {}
foreach line [split $setup_report \n] {
  if {![string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  if {[lsearch -exact $bounded_inputs $name] >= 0} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] > 0} {
    set sources [lmap source [get_fanin -to $pins -startpoints_only] {get_full_name $source}]
    if {[llength $sources] > 0 && [llength [lsearch -all -inline -not -regexp $sources "^([join $bounded_inputs |])\$"]] == 0} {
      continue
    }
  }
  lappend untimed $name
}
if {[llength $untimed] > 0} {
  error "place: $::env(SDC_FILE) leaves [llength $untimed] endpoints or inputs untimed: [lrange $untimed 0 9]"
}

# Repair slew, capacitance and fanout, then legalize
repair_tie_fanout -separation 1.0 [lindex $tie_cells 0]/H
repair_tie_fanout -separation 1.0 [lindex $tie_cells 1]/L
estimate_parasitics -placement

# Buffer every port and repair with the test inputs released
# The functional constraints hold the test inputs by case analysis, which
# hides them from buffer_ports and the scan enable's net to every scan flop
# from repair, so both run with the case removed and it is set again after.
set test_inputs [get_ports {scan_en scan_in* test_mode}]
unset_case_analysis $test_inputs
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 $test_inputs
detailed_placement
puts "place: repair and legalization took [expr {[clock seconds] - $started}] s"

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
puts "place: timing repair took [expr {[clock seconds] - $started}] s"

# Report timing and area
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build/place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $build/place.odb
write_verilog $build/place.v
puts "place: wrote $build/place.odb in [expr {[clock seconds] - $started}] s"
