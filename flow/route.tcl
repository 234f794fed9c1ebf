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

# Repair timing on global-route parasitics
estimate_parasitics -global_routing
report_stage_timing groute_before_repair $timing_corners
if {$repair_after_routing} {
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
