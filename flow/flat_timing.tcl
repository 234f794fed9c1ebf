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

# Count port delays from the top's own registers, as the top's sign-off does
# In the top's sign-off the partitions and SRAMs are macros, which the arrival helper leaves
# out of the mean clock arrival that port delays count from. Here the partitions are read
# flat, so each time the constraints source the helper, its register list is cut down to
# the top's registers. Counted over the partitions' registers as well, the reference lay
# later by the partitions' deeper tree and moved every port budget with it.
set macro_cells {fakeram7_256x32 fakeregfile_32x46 lq_bank}
proc count_from_top_registers {command code result operation} {
  if {![string match */signoff/sdc.tcl [lindex $command end]]} {
    return
  }
  catch {rename ::clock_arrival::every_latency {}}
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency [concat $skip $::macro_cells]] {
      dict for {pin corners} $pins {
        if {![regexp {^u_bank\d+/} [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  puts "flat: port delays count from the top's registers alone"
}
if {$top eq "mangalore_lq"} {
  trace add execution source leave count_from_top_registers
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $sdc
puts "flat: read $sdc with sdc_mode $mode"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[info exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen $name,*] {
      puts "flat: $name port delays count from [lindex [split $key ,] 1]"
      lappend port_references "reference $name [lindex [split $key ,] 1]"
    }
  }
}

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
# The report's second list holds nets with only part of their wire, such as a
# net across a partition pin read from one level's SPEF alone. The flat run
# reads one stitched SPEF in which every such net has both sides, so the
# summary fails on any net in either list.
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
if {[info exists port_references]} {
  set results [concat $results $port_references]
}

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

# Count slew violations across the hierarchy
# A partition's view sets the limit at its pins, while here the slew is read
# at the cells behind them, on both levels' wires.
if {$report_paths} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set slew_report [sta::redirect_string_end]
  set slew_violations 0
  set worst_slew 0.0
  foreach line [split $slew_report \n] {
    if {[regexp {^\s*\S+\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> slew]} {
      incr slew_violations
      set worst_slew [expr {max($worst_slew, $slew)}]
    }
  }
  set channel [open $out.slew.rpt w]
  puts -nonewline $channel $slew_report
  close $channel
  set line [format "slew violations %d worst %.1f" $slew_violations $worst_slew]
  lappend results $line
  puts "flat: $mode $corner $line"
}

# Report each lockup latch's crossing in shift
# Every chain passes a lockup latch where it changes clock or enters a partition, and the
# latch holds the bit for half a cycle. Each latch's paths in and out are listed here.
if {$mode eq "shift"} {
  set latches [get_cells -hierarchical -quiet -filter "ref_name =~ DLLx*" *scan_lockup_*]
  set channel [open $out.lockup.rpt w]
  puts $channel [format "%-40s %-8s %-8s %10s %10s %10s %10s" latch clock to \
    "setup in" "hold in" "setup out" "hold out"]
  set worst_hold ""
  set worst_setup ""
  foreach latch $latches {
    set name [get_full_name $latch]
    set figures {}
    foreach {side pin} [list in [get_pins $name/D] out [get_pins $name/Q]] {
      foreach delay {max min} {
        set path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
        if {[llength $path] == 0} {
          error "flat: no $delay path through [get_full_name $pin]"
        }
        set slack [expr {[get_property $path slack] * 1.0}]
        lappend figures $slack
        if {$delay eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
          set worst_hold $slack
        }
        if {$delay eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
          set worst_setup $slack
        }
        if {$side eq "out" && $delay eq "min"} {
          set capture [get_property [get_property $path endpoint_clock] name]
        }
      }
    }
    set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
    puts $channel [format "%-40s %-8s %-8s %10.1f %10.1f %10.1f %10.1f" $name $clock $capture {*}$figures]
  }
  close $channel
  if {[llength $latches] == 0} {
    error "flat: no lockup latch found"
  }
  set line [format "lockup latches %d setup %.1f hold %.1f" [llength $latches] $worst_setup $worst_hold]
  lappend results $line
  puts "flat: $mode $corner $line, listed in $out.lockup.rpt"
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
set every_latency ::clock_arrival::latencies
if {[info commands ::clock_arrival::every_latency] ne ""} {
  set every_latency ::clock_arrival::every_latency
}
set latencies [$every_latency [lsort -unique $skip]]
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
