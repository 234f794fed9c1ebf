# SPEF read back on the final netlist

source [file dirname [info script]]/../common.tcl
set handoff $::env(HANDOFF_DIR)
set corners $::env(CORNERS)

# Read the final netlist at every corner
load_views $corners
read_verilog $build/final.v
link_design $design

# Driver pins whose nets reach no other pin
# The clock tree's dummy loads drive nothing, so their outputs have no parasitics.
proc drives_nothing {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net in {"" NULL}} {
    return 1
  }
  set loads [llength [get_pins -quiet -of_objects $net]]
  set ports [llength [get_ports -quiet -of_objects $net]]
  return [expr {$loads + $ports <= 1}]
}

# Read each corner's SPEF, keeping every message
set failures 0
foreach corner $corners {
  set spef $handoff/${design}_$corner.spef
  sta::redirect_string_begin
  set failed [catch {read_spef -name $corner -corner $corner $spef} error]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed || $messages ne ""} {
    puts "check_spef: FAIL $spef: $error $messages"
    incr failures
    continue
  }
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report \n] {
    if {[string match " *" $line] && ![drives_nothing [string trim $line]]} {
      lappend missing [string trim $line]
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts "check_spef: FAIL no annotation report for $spef"
    incr failures
    continue
  }
  puts "check_spef: $spef at $corner, $unannotated drivers unannotated, [llength $missing] of them with loads,\
    $partial partially annotated"
  if {[llength $missing] > 0 || $partial > 0} {
    puts "check_spef: FAIL drivers with loads and no parasitics: [lrange $missing 0 9]"
    incr failures
  }
}
if {$failures > 0} {
  error "check_spef: $failures failures"
}
puts "check_spef: PASS $corners"
