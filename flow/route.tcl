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
# A few markers can stay next to a partition's edge after the last iteration.
# The wires of their nets are then freed and the route is run again, twice
# at most.
for {set attempt 1} {1} {incr attempt} {
  detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -verbose 1
  set channel [open $build/route_drc.rpt]
  set report [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type} $report]
  puts "route: detailed route in [expr {[clock seconds] - $started}] s, $markers violations left"
  if {$markers == 0 || $attempt > 2} {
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
if {$markers > 0} {
  write_db $build/route_failed.odb
  error "route: $markers violations left, see $build/route_drc.rpt"
}
write_db $build/route.odb
puts "route: wrote $build/route.odb in [expr {[clock seconds] - $started}] s"
