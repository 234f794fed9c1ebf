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

# Keep M7 vias off the partitions' side edges
# The partition's abstract blocks M6 outside its corridor, while M7 above it
# is free for the top. On route-50d the router put an M7 wire on the first
# track inside bank 0's east edge and dropped to M6 there, and the M6 end of
# that via overlapped the partition's obstruction: one short on net6734 at
# (97.85, 175.04) that three routes in a row kept (2 to 3 markers after 28
# and more iterations each). A thin M7 blockage along each side edge beside
# the partition's M6 obstruction keeps such vias out. The north and south
# edges get none, since the vertical M7 wires cross them.
if {!$is_partition} {
  set m7 [$tech findLayer M7]
  set inside [expr {round(0.2 * $dbu)}]
  set outside [expr {round(0.05 * $dbu)}]
  set edge_strips 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $partition} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne "M6"} {
        continue
      }
      set bx0 [$obstruction xMin]
      set by0 [$obstruction yMin]
      set bx1 [$obstruction xMax]
      set by1 [$obstruction yMax]
      switch $orient {
        R0 { set tx0 [expr {$x0 + $bx0}]; set tx1 [expr {$x0 + $bx1}]; set ty0 [expr {$y0 + $by0}]; set ty1 [expr {$y0 + $by1}] }
        MX { set tx0 [expr {$x0 + $bx0}]; set tx1 [expr {$x0 + $bx1}]; set ty0 [expr {$y1 - $by1}]; set ty1 [expr {$y1 - $by0}] }
        MY { set tx0 [expr {$x1 - $bx1}]; set tx1 [expr {$x1 - $bx0}]; set ty0 [expr {$y0 + $by0}]; set ty1 [expr {$y0 + $by1}] }
        R180 { set tx0 [expr {$x1 - $bx1}]; set tx1 [expr {$x1 - $bx0}]; set ty0 [expr {$y1 - $by1}]; set ty1 [expr {$y1 - $by0}] }
        default { error "route: $partition copy [$inst getName] in orientation $orient" }
      }
      if {$tx0 == $x0} {
        odb::dbObstruction_create $block $m7 [expr {$x0 - $outside}] $ty0 [expr {$x0 + $inside}] $ty1
        incr edge_strips
      }
      if {$tx1 == $x1} {
        odb::dbObstruction_create $block $m7 [expr {$x1 - $inside}] $ty0 [expr {$x1 + $outside}] $ty1
        incr edge_strips
      }
    }
  }
  if {$edge_strips == 0} {
    error "route: no M6 obstruction at a side edge of any $partition copy"
  }
  puts "route: $edge_strips M7 strips along the partitions' side edges"
}

# Keep the last tracks along the notch's edges free
# The router keeps a wire clear of the die outline and of blockages, but not
# the far end of its via's enclosure on the next layer, and such markers at
# the notch stayed through every pass. Each edge is blocked 0.2 um deep on
# the layers that run along it only, so that a via on the last free track
# ends at least 0.2 um from the edge on the layers that run into it.
if {!$is_partition} {
  set side [[[ord::get_db] findMaster $partition] getWidth]
  set channel [expr {round($channel_width * $dbu)}]
  set die [$block getDieArea]
  set notch_x [expr {([$die xMax] - [$die xMin]) / 2}]
  set notch_y [expr {$side + $channel}]
  if {[$die xMax] != 3 * $side + 4 * $channel || [$die yMax] != 2 * $side + 2 * $channel} {
    error "route: die [$die xMax] x [$die yMax] is not the notched outline of the floorplan"
  }
  set depth [expr {round(0.2 * $dbu)}]
  set notch_strips {}
  for {set level [[$tech findLayer $min_routing_layer] getRoutingLevel]} \
      {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer \
        $notch_x [expr {$notch_y - $depth}] [$die xMax] $notch_y
    } else {
      odb::dbObstruction_create $block $layer \
        [expr {$notch_x - $depth}] $notch_y $notch_x [$die yMax]
    }
    lappend notch_strips [$layer getName]
  }
  puts [format "route: notch edges from (%.3f, %.3f) blocked %.3f um deep on %s" \
    [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}] \
    [expr {double($depth) / $dbu}] [join $notch_strips {, }]]
}

# Show the global router the partition's routing view
if {!$is_partition} {
  source [file dirname [info script]]/routing_view.tcl
  show_routing_view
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
  restore_abstract
}

# Repair timing on global-route parasitics
estimate_parasitics -global_routing
report_stage_timing groute_before_repair $timing_corners
if {$repair_after_global_route} {
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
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
if {!$is_partition} {
  remove_routing_view_blockages
}

# Route in detail
# A few markers can stay after the last iteration. At the partition the
# wires of their nets are then freed and the route is run again, twice at
# most. The top stops after 16 iterations, because its late iterations run
# on one thread and a marker that stays past the 16th has stayed to the
# 64th, and it goes straight to the cell move below, which frees the marker
# nets itself: the two retries cleared nothing at the top (route-56c) and
# cost 70 minutes in route-61, where the router still saw the notch strips.
set route_options {}
if {!$is_partition} {
  set route_options {-droute_end_iter 16}
}
for {set attempt 1} {1} {incr attempt} {
  detailed_route {*}$route_options -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -verbose 1
  set channel [open $build/route_drc.rpt]
  set report [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type} $report]
  puts "route: detailed route in [expr {[clock seconds] - $started}] s, $markers violations left"
  if {$markers == 0 || $attempt > 2 || !$is_partition} {
    break
  }
  set freed {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $freed $name]} {
      odb::dbWire_destroy [$net getWire]
      dict set freed $name 1
    }
  }
  if {[dict size $freed] == 0} {
    break
  }
  puts "route: wires of [dict size $freed] nets with markers freed, routing again"
}
# Move the cells under markers that stay at the top, and route again
if {$markers > 0 && !$is_partition} {
  source [file dirname [info script]]/route_repair.tcl
}

# Pass markers between one wire and a top-level blockage on to sign-off
# The stage names each such marker in its log, and sign-off's routing check
# judges it. A marker that names a second net, or lies within 0.5 um of a
# partition copy, still stops the flow.
set kept 0
if {$markers > 0 && !$is_partition} {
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
      puts "route: marker against a top-level blockage passed on to sign-off, ($x0, $y0) - ($x1, $y1) on $layer"
      incr kept
    }
  }
}
if {$markers > $kept} {
  write_db $build/route_failed.odb
  error "route: $markers violations left, see $build/route_drc.rpt"
}
write_db $build/route.odb
puts "route: wrote $build/route.odb in [expr {[clock seconds] - $started}] s"
