# Constraints read back on the final netlist

source [file dirname [info script]]/../common.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(SDC_MODE)
set sdc $handoff/${design}_$mode.sdc

# Read the final netlist at the timing corners, with its extracted wires
load_views $timing_corners
read_verilog $build/final.v
link_design $design
foreach corner $timing_corners {
  read_spef -corner $corner $build/final.spef
}

# Read the written constraints alone, keeping every message
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [string trim [sta::redirect_string_end]]
if {$failed} {
  error "check_sdc: $sdc stopped: $error"
}
if {$messages ne ""} {
  puts $messages
  error "check_sdc: $sdc gave messages"
}
puts "check_sdc: read $sdc into a new session on $build/final.v without messages"

# Expect the writer's slacks on the worst endpoints at each corner
set channel [open $handoff/work/${design}_${mode}_slack.txt]
set expected [split [string trim [read $channel]] \n]
close $channel
set failures 0
foreach written $expected {
  lassign $written corner delay
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 500 \
    -endpoint_path_count 1 -sort_by_slack]
  set slacks [lmap path $paths {get_property $path slack}]
  set line [format "%s %s endpoints %d worst %.2f sum %.1f" $corner $delay [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
  puts "check_sdc: $mode $line, when written [lrange $written 2 end]"
  lassign $line - - - count - worst - sum
  lassign $written - - - written_count - written_worst - written_sum
  if {$count == 0 || $count != $written_count || abs($worst - $written_worst) > 0.5 ||
      abs($sum - $written_sum) > 0.5 * $count} {
    incr failures
  }
}
if {$failures > 0} {
  error "check_sdc: $failures slacks differ from the writer's session"
}
puts "check_sdc: PASS $sdc"
