# Post-route timing repair

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set flow_dir [file dirname [file normalize [info script]]]
set started [clock seconds]

# Extract a routed database in a session of its own
# extract_parasitics rewrites the wires of the open database and drops the
# router's patches, so the database that this stage writes never goes
# through it.
proc extract_checkpoint {odb spef} {
  global flow_dir platform build
  file delete $spef
  set commands [join [list \
    "source $flow_dir/common.tcl" \
    "load_views" \
    "read_db $odb" \
    "source $platform/setRC.tcl" \
    "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" \
    "write_spef $spef"] \n]
  set log $build/[file rootname [file tail $spef]]_extract.log
  exec [info nameofexecutable] -no_init -no_splash << $commands > $log 2>@1
  if {![file exists $spef]} {
    error "eco: extraction of $odb wrote no parasitics, see $log"
  }
  puts "eco: extracted $odb into $spef"
}

# Name the pin layout of a cell without its threshold flavour
# The L, R and SL flavours of a cell have the same pins, so a threshold
# swap leaves its wires in place.
proc cell_layout {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

# Extract the routed database
extract_checkpoint $build/route.odb $build/eco_before.spef

# Open it with the extracted wires at every corner
# The placement estimate serves only the nets that the resizer changes. Its
# global-route estimate stops with RSZ-0074 here, because the guides kept in
# the routed database miss some pins. The SPEF then replaces the estimate at
# each corner, and the constraints come last, so that the port delays count
# from the mean clock arrival over the extracted wires.
load_views $timing_corners
read_db $build/route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {!$is_partition} {
  source $flow_dir/routing_view.tcl
  show_routing_view
}
# The partition's ECO swaps thresholds only, so that its wires stay
# The L, R and SL flavours of a cell share one layout, so a swap needs no
# route. An incremental global route would take the wires of every touched
# net away, and the partition's ECO detailed route then rerouted the whole
# partition from its guides: in route-50b and route-50c it ended with 338 and
# 336 markers. The top keeps the full repair, whose route converged there.
set swap_only $is_partition
if {!$swap_only} {
  global_route -start_incremental
}
if {!$is_partition} {
  restore_abstract
}
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $build/eco_before.spef
}
read_sdc $::env(SDC_FILE)
release_scan_inputs
puts "flow: opened $build/route.odb with $::env(SDC_FILE) and $build/eco_before.spef at $timing_corners"
report_stage_timing eco_before $timing_corners

# Pass a level without repair on as routed
if {!$repair_after_detailed_route} {
  file copy -force $build/route.odb $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
  file copy -force $build/eco_before_timing.txt $build/eco_timing.txt
  puts "eco: no repair at this level, $build/route.odb passed on unchanged"
  exit
}

# Record every cell and the pins of every net
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [cell_layout [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# Repair slew
# This comes before the sizing below: in OpenROAD 26Q2 a replace_cell before
# the session's first repair_design leaves the estimator inconsistent, and
# repair_design then stops with EST-0104 (route-51's top, after 9 drivers
# were sized; a probe on its routed database gave the same with one swap, and
# none once repair_design had run first).
if {!$swap_only} {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}

# Size up drivers whose slew on the extracted wires is near the limit
# repair_design judges each net on its own wire estimate. The top's nets from
# the west strip to the partitions detour round them, so their extracted load
# is larger than that estimate, and their small drivers (INVx2, INVx3, BUFx2)
# passed repair_design while sign-off read up to 0.341 ns at their outputs
# (7 pins over 0.32 ns on route-49's routed top). The SPEF stays on a net
# whose driver is swapped, so each driver within the slew margin of its limit
# takes the smallest stronger cell of its function and threshold that brings
# its extracted slew inside the margin.
set slew_target [expr {$liberty_max_slew * (1.0 - $slew_margin / 100.0)}]
set_max_transition $slew_target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_report [sta::redirect_string_end]
set_max_transition $liberty_max_slew [current_design]
set slow_drivers {}
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name limit]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }

  # Take the driver of a load pin with a lower limit of its own, such as a partition input
  if {[get_property $pin direction] eq "output"} {
    lappend slow_drivers [list $pin $pin $limit]
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    lappend slow_drivers [list $driver $pin [expr {$limit * (1.0 - $slew_margin / 100.0)}]]
  }
}
set sized 0
set done {}
# A threshold-swap ECO sizes no driver. It stops on a slew over its limit,
# and leaves those within the margin as routed, since sizing one would need
# a reroute; sign-off's electrical check judges them.
if {$swap_only} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set over [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
  if {$over > 0} {
    error "eco: $over pins over their slew limit, which a threshold-swap ECO cannot repair"
  }
  puts "eco: [llength $slow_drivers] drivers within the slew margin left as routed, none over its limit"
  set slow_drivers {}
}
foreach entry $slow_drivers {
  lassign $entry pin check target
  set inst [get_cells -of_objects $pin]
  if {[dict exists $done [get_full_name $inst]] && [get_property $check slew_max] <= $target} {
    continue
  }
  dict set done [get_full_name $inst] 1

  # Leave the clock nets to the clock tree
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set master [get_property $inst ref_name]
  if {![regexp {^([A-Za-z0-9]+)x[0-9p]+[a-z]*(_ASAP7_75t_[A-Z]+)$} $master -> function flavour]} {
    continue
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set candidates {}
  foreach cell [get_lib_cells */${function}x*$flavour] {
    set name [get_name $cell]
    set usable [expr {[get_property $cell area] > $area}]
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable && [lsearch -exact -index 0 $candidates $name] < 0} {
      lappend candidates [list $name [get_property $cell area]]
    }
  }
  if {[llength $candidates] == 0} {
    continue
  }
  set before [get_property $check slew_max]
  foreach candidate [lsort -real -index 1 $candidates] {
    if {![replace_cell $inst [lindex $candidate 0]]} {
      continue
    }
    if {[get_property $check slew_max] <= $target} {
      break
    }
  }
  incr sized
  puts [format "eco: %s %s to %s, slew at %s %.1f to %.1f ps on the extracted wire" [get_full_name $pin] \
    $master [get_property $inst ref_name] [get_full_name $check] $before [get_property $check slew_max]]
}
puts "eco: $sized drivers sized up for slew on the extracted wires"


# Repair setup by threshold swaps on the failing paths
# repair_timing rebuilds the parasitics of each net that it touches from the
# net's global routes, and on route-50's partition it stopped the stage on one
# (RSZ-0074: found route to 1 pins, expected 53), with or without buffering.
# Each pass moves the L and R cells of the paths within the margin to SL,
# whose layout is the same. Every cell changed during the incremental global
# route loses its wires, so the pass tries no change that it might undo: in
# route-50b, trial swaps and size-ups with undo left 338 markers after the
# ECO's detailed route.
for {set pass 1} {$pass <= 3} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $paths] == 0} {
    break
  }

  # Take the cells from the paths first, since each change frees the paths
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} {
        continue
      }
      set master [get_property $inst ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
        continue
      }
      if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} swapped]} {
        dict set cells [get_full_name $inst] [list $inst $swapped]
      }
    }
  }
  dict for {name entry} $cells {
    replace_cell {*}$entry
  }
  set worst [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
  puts [format "eco: setup pass %d, %d paths within %.1f ps, %d cells to SL, worst slack now %.1f ps" \
    $pass [llength $paths] $setup_margin [dict size $cells] $worst]
  if {[dict size $cells] == 0} {
    break
  }
}

# Write the swapped database as routed
# Every change above is a swap between flavours of one layout, so no cell
# moved and no net changed its pins: the wires stand as routed. Anything else
# stops the stage.
if {$swap_only} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
        [list [cell_layout [$inst getMaster]] [$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  if {$changed > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "eco: $changed cells changed in layout or place in a threshold-swap ECO"
  }
  write_db $build/eco.odb
} else {
  # Repair setup to the partition views' shortfall
  # The partition's timing views read paths into a partition short of flat
  # timing: in route-63 by 42.1 ps for scan_en in shift and by 33.8 ps for the
  # search-key clock gates in func, so flat timing missed by 6.8 ps where the
  # top's sign-off read +35.3 ps. The top's paths are repaired to 50 ps.
  set view_margin 50
  set worst_before [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  repair_timing -setup -setup_margin $view_margin
  set worst_after [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  puts [format "eco: setup repaired to %d ps, worst slack %.1f to %.1f ps" \
    $view_margin $worst_before $worst_after]

  # Repair hold
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

  # Legalize new and resized cells around the locked rest
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [cell_layout [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the cells that are new, moved or of another layout
  set changed_cells {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      dict set changed_cells $name 1
      incr added
    } elseif {[dict get $cells_before $name] ne \
        [list [cell_layout [$inst getMaster]] [$inst getLocation] [$inst getOrient]]} {
      dict set changed_cells $name 1
    }
  }
  set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
  puts "eco: $added cells added, $removed removed, [expr {[dict size $changed_cells] - $added}] changed in layout or place"

  # Free the wires of every net whose pins changed or moved
  # Nets that the repair changed during the incremental global route have lost
  # their wires already, and are counted apart.
  set freed 0
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
      }
      continue
    }
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      lappend pins $cell/[[$iterm getMTerm] getName]
      if {[dict exists $changed_cells $cell]} {
        set moved 1
      }
    }
    set name [$net getName]
    if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "eco: wires of $freed nets freed for routing, $unwired nets without wires already"

  # Route the freed nets globally
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  puts "eco: global route in [expr {[clock seconds] - $started}] s"

  # Take the routing view's blockages away
  if {!$is_partition} {
    remove_routing_view_blockages
  }

  # Route in detail
  # An incremental detailed route can stop with DRT-1231, a pin without an
  # access point, on nets that the repair did not touch. Those nets' wires are
  # freed as well and the route is run again. The command goes to tee as a
  # list, because tee substitutes no variables.
  # The top stops after 16 iterations, as in the route stage.
  set route_command [list detailed_route -output_drc $build/eco_drc.rpt \
    -output_maze $build/eco_maze.log -verbose 1]
  if {!$is_partition} {
    lappend route_command -droute_end_iter 16
  }
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable route_log $route_command} message]
    if {!$failed} {
      break
    }
    set stuck {}
    foreach line [split $route_log \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [lrange [split $line] 2 end] {
        set word [string trim $word {.,;:()'"}]
        set net [$block findNet $word]
        if {$net eq "NULL" && [string first / $word] > 0} {
          set iterm [$block findITerm $word]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL"} {
          dict set stuck [$net getName] $net
        }
      }
    }
    if {$attempt >= 3 || [dict size $stuck] == 0} {
      write_db $build/eco_failed.odb
      error "eco: detailed route stopped ($message), see $build/eco_failed.odb"
    }
    dict for {name net} $stuck {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: DRT-1231 on [dict size $stuck] nets ([join [dict keys $stuck] {, }]), wires freed, routing again"
  }
  unset route_log
  set channel [open $build/eco_drc.rpt]
  set report [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type} $report]
  puts "eco: detailed route in [expr {[clock seconds] - $started}] s, $markers violations left"

  # Move the cells under markers that stay at the top, and route again
  if {$markers > 0 && !$is_partition} {
    set route_options {-droute_end_iter 16}
    set repair_stage eco
    source $flow_dir/route_repair.tcl
  }

  # Pass markers between one wire and a top-level blockage on to sign-off
  # The route stage does the same, and sign-off's routing check judges them. A
  # marker that names a second net, or lies within 0.5 um of a partition copy,
  # still stops the flow.
  set kept 0
  if {$markers > 0 && !$is_partition} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {round(0.5 * $dbu)}]
    set copies {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $partition} {
        lappend copies [$inst getBBox]
      }
    }
    foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $report] {
      if {[regexp -all {net:} $sources] != 1} {
        continue
      }
      set near 0
      foreach box $copies {
        if {$x1 * $dbu > [$box xMin] - $margin && $x0 * $dbu < [$box xMax] + $margin &&
            $y1 * $dbu > [$box yMin] - $margin && $y0 * $dbu < [$box yMax] + $margin} {
          set near 1
        }
      }
      if {!$near} {
        puts "eco: marker against a top-level blockage passed on to sign-off, ($x0, $y0) - ($x1, $y1) on $layer"
        incr kept
      }
    }
  }
  if {$markers > $kept} {
    write_db $build/eco_failed.odb
    error "eco: $markers violations left, see $build/eco_drc.rpt"
  }
  write_db $build/eco.odb
}
puts "eco: wrote $build/eco.odb in [expr {[clock seconds] - $started}] s"

# Time the repaired database on its own extraction
extract_checkpoint $build/eco.odb $build/eco.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/eco.spef
}
report_stage_timing eco $timing_corners

# Keep the timing before and after in one file
set channel [open $build/eco_before_timing.txt]
set before [read $channel]
close $channel
set channel [open $build/eco_timing.txt]
set after [read $channel]
close $channel
set channel [open $build/eco_timing.txt w]
puts -nonewline $channel $before$after
close $channel

# Stop on any setup miss or on hold below the flat-timing margin
# Hold inside the partition reads 4 to 6 ps worse in flat timing than here,
# so the partition must keep 6 ps of its own. The top passes a miss on to
# sign-off, which measures it, while a partition must meet before the top
# reads its views.
set flat_hold_margin [expr {$is_partition ? 6.0 : 0.0}]
set misses {}
foreach corner $timing_corners {
  foreach {check delay floor} [list setup max 0.0 hold min $flat_hold_margin] {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    set slack [get_property $path slack]
    if {$slack < $floor} {
      lappend misses [format "%s at %s %.1f ps (at least %.1f)" $check $corner $slack $floor]
    }
  }
}
if {[llength $misses] > 0 && $is_partition} {
  error "eco: timing still misses after the repair: [join $misses {, }]"
}
if {[llength $misses] > 0} {
  puts "eco: timing still misses after the repair: [join $misses {, }]"
  exit
}
puts "eco: timing met in [expr {[clock seconds] - $started}] s"
