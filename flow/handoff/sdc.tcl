# Flat constraints of one mode

source [file dirname [info script]]/../common.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(SDC_MODE)

# Read the routed database at the timing corners, with its extracted wires
load_views $timing_corners
read_db $build/final.odb
foreach corner $timing_corners {
  read_spef -corner $corner $build/final.spef
}

# Read the mode's constraints on the built tree
# The port delays then count from the extracted clock arrivals, which the
# written file keeps as reference pins.
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $handoff/${design}_$mode.sdc
puts "handoff: wrote $handoff/${design}_$mode.sdc from $::env(SDC_FILE) with sdc_mode $mode"

# Record the slack of the worst endpoints at each corner for the read-back check
# The worst slack alone says little in shift, where every lockup latch borrows to 0 ps.
file mkdir $handoff/work
set channel [open $handoff/work/${design}_${mode}_slack.txt w]
foreach corner $timing_corners {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 500 \
      -endpoint_path_count 1 -sort_by_slack]
    set slacks [lmap path $paths {get_property $path slack}]
    set line [format "%s %s endpoints %d worst %.2f sum %.1f" $corner $delay [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
    puts $channel $line
    puts "handoff: $mode $line ps"
  }
}
close $channel
