# Partition utilization

set target [expr {$::env(TARGET_START_PCT) + 0.0}]
set tolerance [expr {$::env(TARGET_TOLERANCE_PCT) + 0.0}]

# Measure one database: logic and macros over the core
# Fill, decap and tap cells are left out, as the floorplan leaves them out
# when it sizes the partition.
proc utilization {file} {
  if {![file exists $file]} {
    error "no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$file holds no design"
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "$file has no core area"
  }
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      incr left_out
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$cells == 0} {
    error "$file holds no standard cells"
  }
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization: %s: %d cells of %.1f um2, macros %.1f um2, core %.1f um2, %d fill and tap cells left out, %.1f%%" \
    $file $cells $cell_area $macro_area $core_area $left_out $percent]
  return $percent
}

if {[catch {
  set start [utilization $::env(TARGET_START_DB)]
  set final [utilization $::env(TARGET_FINAL_DB)]
} message]} {
  puts "utilization: $message"
  puts "FAIL partition_utilization: the databases could not be read"
  exit 1
}

set summary [format "start %.1f%% (target %g%%, tolerance %g point), final %.1f%%" \
  $start $target $tolerance $final]
if {abs($start - $target) > $tolerance} {
  puts "FAIL partition_utilization: $summary"
  exit 1
}
puts "PASS partition_utilization: $summary"
