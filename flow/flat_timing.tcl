# Flat timing across the hierarchy

# Read the session's settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat: $name is not set"
  }
  return $default
}
set top [setting TIMING_TOP mangalore_lq]
set netlists [setting TIMING_NETLISTS]
set spefs [setting TIMING_SPEFS none]
set sdc [setting TIMING_SDC flow/sdc/$top.sdc]
set mode [setting TIMING_MODE func]
set corner [setting TIMING_CORNER slow]
set extra_libs [setting TIMING_EXTRA_LIBS none]
set out [setting TIMING_OUT]
set report_paths [setting TIMING_PATHS 1]
file mkdir [file dirname $out]
file delete $out.txt
set started [clock seconds]
puts "flat: $top, mode $mode, corner $corner"

# Take the cell views from the flow's settings
# common.tcl sets the thread count through OpenROAD, which sta lacks, so sta's
# own -threads option stands in for it.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
foreach {name value} [list DESIGN $top LEVEL_DIR build/$top BUILD_DIR build THREADS 1] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/common.tcl

# Read one corner's Liberty, the SRAMs' typical views included
set libraries [concat [cell_libs $corner] \
  [list $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeram7_256x32.lib]]
if {$extra_libs ne "none"} {
  set libraries [concat $libraries $extra_libs]
}
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
puts "flat: read [llength $libraries] Liberty files at $corner"

# Read every level's netlist and link the top
foreach netlist $netlists {
  if {![file exists $netlist]} {
    error "flat: no netlist $netlist"
  }
  read_verilog $netlist
  puts "flat: read $netlist"
}
link_design $top
puts "flat: linked $top, [llength [get_cells -hierarchical *]] instances"

# Annotate each level's parasitics, a partition's at its instance path
# A word FILE@INSTANCE reads FILE below INSTANCE, and a bare FILE at the top.
if {$spefs ne "none"} {
  foreach word $spefs {
    if {[regexp {^(.+)@(.+)$} $word -> file path]} {
      set options [list -path $path]
      set where "at $path"
    } else {
      set file $word
      set options {}
      set where "at the top"
    }
    if {![file exists $file]} {
      error "flat: no SPEF $file"
    }
    read_spef {*}$options $file
    puts "flat: read $file $where"
  }
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $sdc
puts "flat: read $sdc with sdc_mode $mode"

# Derate the payload register files as the partition's constraints do
# The top's constraints name only the store-set SRAM, and the register files
# inside the partitions have only a typical view as well.
set regfiles [get_lib_cells -quiet */fakeregfile_32x46]
if {[llength $regfiles] > 0} {
  set_timing_derate -early 0.90 -cell_delay $regfiles
  set_timing_derate -late 1.10 -cell_delay $regfiles
}

# Count loaded nets left without parasitics
# The clock tree's dummy loads drive no net, so they are listed but not counted.
# The report's second list holds the nets that cross a partition pin: each
# keeps the top's parasitics, which sta reads last, and the partition's wire
# between its pin and its cell is left out. Those are counted apart.
report_parasitic_annotation -report_unannotated > $out.annotation.rpt
set channel [open $out.annotation.rpt]
set lines [split [read $channel] \n]
close $channel
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  error "flat: no count of unannotated drivers in $out.annotation.rpt"
}
set partial_line [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
if {$partial_line < 0 || ![regexp {Found (\d+) partially} [lindex $lines $partial_line] -> partial]} {
  error "flat: no count of partially unannotated drivers in $out.annotation.rpt"
}
set unannotated 0
foreach line [lrange $lines 1 [expr {$partial_line - 1}]] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set name [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
puts "flat: $listed drivers without parasitics, $unannotated of them loaded"
puts "flat: $partial drivers of nets across a partition pin with the top's parasitics only"
set results [list "session $top $mode $corner" "unannotated $unannotated" "partial $partial"]

# Report setup and hold
if {$report_paths} {
  foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    set failing [sta::endpoint_violation_count $delay]
    set line [format "%s wns %.1f tns %.1f violations %d" $check $worst $total $failing]
    lappend results $line
    puts "flat: $mode $corner $line"
    report_checks -path_delay $delay -group_path_count 20 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $out.$check.rpt
  }
}

# Record every register's clock arrival
# The latencies come from the arrival helper that the constraints source, so
# they are those that port budgets count from: the active edge of each
# register, midway between its early and late arrival. SRAMs and partition
# views are no registers of the tree and are left out.
set skip {}
foreach library [get_lib_cells */*] {
  if {![string match *_ASAP7_75t_* [get_name $library]]} {
    lappend skip [get_name $library]
  }
}
set latencies [::clock_arrival::latencies [lsort -unique $skip]]
set arrivals [open $out.arrivals.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups {}
  if {[dict exists $latencies $name]} {
    dict for {pin corners} [dict get $latencies $name] {
      if {[dict size $corners] != 1} {
        error "flat: [get_full_name $pin] has arrivals at [dict size $corners] corners"
      }
      set time [expr {[lindex [dict values $corners] 0] * 1e12}]
      set path [get_full_name $pin]
      set group $top
      if {[regexp {^(u_bank\d+)/} $path -> instance]} {
        set group $instance
      }
      dict lappend groups $group $time
      dict lappend groups all $time
      puts $arrivals [format "%s %s %.1f" $name $path $time]
    }
  }
  if {![dict exists $groups all]} {
    puts "flat: $name reaches no register"
    lappend results "clock $name all registers 0"
    continue
  }
  dict for {group times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "clock %s %s registers %d min %.1f max %.1f mean %.1f skew %.1f" \
      $name $group [llength $times] $low $high $mean [expr {$high - $low}]]
    lappend results $line
    puts "flat: $mode $corner $line"
  }
}
close $arrivals

# Write the results last, so that a session that stops leaves none
lappend results "seconds [expr {[clock seconds] - $started}]"
set channel [open $out.txt w]
puts $channel [join $results \n]
close $channel
puts "flat: wrote $out.txt in [expr {[clock seconds] - $started}] s"
