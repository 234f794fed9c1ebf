# Global and detailed routing

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage $build/cts.odb $timing_corners
release_scan_inputs
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set started [clock seconds]

# Set the routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Keep the partition's own wiring off M6 along the pin edge
# The top routes east to west on M6 in this corridor over every copy, so the
# band is blocked for signals and clocks here. The supply straps stay.
if {$is_partition} {
  set die [$block getDieArea]
  set corridor_bottom [expr {[$die yMax] - round($corridor_depth * $dbu)}]
  odb::dbObstruction_create $block [$tech findLayer $corridor_layer] \
    [$die xMin] $corridor_bottom [$die xMax] [$die yMax]
  puts [format "route: %s blocked for signals from y = %.3f um to the pin edge" \
    $corridor_layer [expr {double($corridor_bottom) / $dbu}]]
}

# Show the global router each partition without its M5 and M6 obstructions
# The global router takes a block's obstruction on one layer away from the
# layer above it too. Over each partition M5 left M6 three of eight tracks in
# the corridor, and M6 left M7 none beyond it, so nets at bank 0 were sent
# around it. For global routing every copy takes a view without those two
# layers, whose shapes stand as routing blockages of the top instead, and the
# partition's own abstract is put back before timing and detailed routing.
set routing_view_blockages {}
if {!$is_partition} {
  set abstract $build_root/$partition/$partition.lef
  set channel [open $abstract]
  set lines [split [read $channel] \n]
  close $channel
  set view_lines {}
  set in_obstruction 0
  set layer ""
  set view_shapes {}
  foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} {
      set in_obstruction 1
      set layer ""
    } elseif {$word eq "END"} {
      set in_obstruction 0
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$in_obstruction && $layer in {M5 M6} && $word ne "OBS"} {
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        lappend view_shapes [list $layer $x1 $y1 $x2 $y2]
      }
      continue
    }
    regsub -all "\\m$partition\\M" $line ${partition}_groute line
    lappend view_lines $line
  }
  if {[llength $view_shapes] == 0} {
    error "route: no M5 or M6 obstruction in $abstract"
  }
  set view_lef $build/${partition}_groute.lef
  set channel [open $view_lef w]
  puts $channel [join $view_lines \n]
  close $channel
  read_lef -library $view_lef
  set view_master [[ord::get_db] findMaster ${partition}_groute]

  # Give the view the partition's timing, which the timer checks when a master is swapped
  foreach corner $timing_corners {
    set channel [open $build_root/$partition/${partition}_$corner.lib]
    set text [read $channel]
    close $channel
    set renamed [regsub -all "\\m${partition}(_$corner)?\\M" $text "${partition}_groute\\1"]
    set channel [open $build/${partition}_groute_$corner.lib w]
    puts -nonewline $channel $renamed
    close $channel
    read_liberty -corner $corner $build/${partition}_groute_$corner.lib
  }

  # Place the obstruction shapes of every copy as routing blockages
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set orient [$inst getOrient]
    foreach shape $view_shapes {
      lassign $shape layer x1 y1 x2 y2
      set left [expr {round($x1 * $dbu)}]
      set right [expr {round($x2 * $dbu)}]
      set bottom [expr {round($y1 * $dbu)}]
      set top [expr {round($y2 * $dbu)}]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
      }
      if {$orient ni {R0 MX MY R180}} {
        error "route: [$inst getName] has orientation $orient"
      }
      lappend routing_view_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] + $left}] [expr {[$box yMin] + $bottom}] \
        [expr {[$box xMin] + $right}] [expr {[$box yMin] + $top}]]
    }
    $inst swapMaster $view_master
  }
  puts "route: [llength $routing_view_blockages] partition shapes on M5 and M6 stand as routing blockages"
}

# Route globally and stop on overflow
# The router fails on overflow and leaves its congestion report for the
# GUI's marker browser, and the database is kept beside it.
proc route_globally {args} {
  global build
  if {[catch {global_route {*}$args} message]} {
    write_db $build/groute_failed.odb
    error "route: global route overflows, see $build/route_congestion.rpt: $message"
  }
}
route_globally -congestion_report_file $build/route_congestion.rpt -verbose
puts "route: global route in [expr {[clock seconds] - $started}] s"

# Put the partition's own abstract back
if {!$is_partition} {
  set partition_master [[ord::get_db] findMaster $partition]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "${partition}_groute"} {
      $inst swapMaster $partition_master
    }
  }
}

# Repair timing on global-route parasitics
estimate_parasitics -global_routing
report_stage_timing groute_before_repair $timing_corners
if {$repair_after_global_route} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  detailed_placement
  check_placement -verbose
  route_globally -end_incremental -congestion_report_file $build/route_congestion.rpt
  estimate_parasitics -global_routing
}
report_stage_timing groute $timing_corners
write_db $build/groute.odb
puts "route: wrote $build/groute.odb in [expr {[clock seconds] - $started}] s"

# Take the routing view's blockages away before detailed routing
foreach obstruction $routing_view_blockages {
  odb::dbObstruction_destroy $obstruction
}

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -verbose 1
set channel [open $build/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: detailed route in [expr {[clock seconds] - $started}] s, $markers violations left"
if {$markers > 0} {
  write_db $build/route_failed.odb
  error "route: $markers violations left, see $build/route_drc.rpt"
}
write_db $build/route.odb
puts "route: wrote $build/route.odb in [expr {[clock seconds] - $started}] s"
