# Floorplan, macros and pins

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

# Place pins evenly on the tracks of one edge
proc spread_pins {names edge from to layer_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pattern [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$pattern getGridX]
  } else {
    set tracks [$pattern getGridY]
  }
  set offset [expr {double([lindex $tracks 0]) / $dbu}]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "floorplan: $count pins do not fit on the $edge edge between $from and $to"
  }
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {4 * $width}]

  # Run each pin along its layer's direction, into the die
  if {$edge in {north south}} {
    set size [list $width $length]
  } else {
    set size [list $length $width]
  }
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [format %.3f [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]]
    switch $edge {
      north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $along [expr {double([$die yMin]) / $dbu}]]}
      west  {set location [list [expr {double([$die xMin]) / $dbu}] $along]}
      east  {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
    }
    place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
  puts [format "floorplan: placed %d pins on the %s edge from %.2f to %.2f um" $count $edge $from $to]
}

# Read the netlist
load_views
read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Drop synthesis buffers, since repair sizes the nets after placement
remove_buffers

# Swap flops for scan flops
scan_swap_flops

# Measure logic and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Find the macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Keep logic out of an area, leaving it to repeaters
proc repeaters_only {x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

if {$is_partition} {

  # Size the square partition for the starting utilization
  set logic_area [expr {$cell_area + $macro_area}]
  set estimate [expr {sqrt($logic_area / $start_utilization) + 2 * $core_margin}]
  set side 0
  set best 1.0
  for {set step -4} {$step <= 4} {incr step} {
    set candidate [expr {[snap $estimate $floorplan_grid] + $step * $floorplan_grid}]
    set core [expr {$candidate - 2 * $core_margin}]
    set rows [expr {floor($core / $row_height + 1e-6)}]
    set sites [expr {floor($core / $site_width + 1e-6)}]
    set utilization [expr {$logic_area / ($rows * $row_height * $sites * $site_width)}]
    if {abs($utilization - $start_utilization) < $best} {
      set best [expr {abs($utilization - $start_utilization)}]
      set side [format %.3f $candidate]
      set start [format %.4f $utilization]
    }
  }
  puts "floorplan: partition side P = $side um, starting utilization $start"
  set core_top [expr {$side - $core_margin}]
  initialize_floorplan -site $site -die_area [list 0 0 $side $side] \
    -core_area [list $core_margin $core_margin $core_top $core_top]
  source $platform/openRoad/make_tracks.tcl

  # Stand the payload macros against the pin edge, pins facing inward
  # The even copy goes west and the odd copy east, beside their dispatch pins.
  set payload [macros_of $payload_macro]
  set ordered [lsort -command {apply {{a b} {
    expr {[string match *odd* [$a getName]] - [string match *odd* [$b getName]]}
  }}} $payload]
  if {[llength $ordered] != 2} {
    error "floorplan: expected two $payload_macro macros, found [llength $ordered]"
  }
  set master [[lindex $ordered 0] getMaster]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set core_box [$block getCoreArea]
  set core_top [expr {double([$core_box yMax]) / $dbu}]
  set core_right [expr {double([$core_box xMax]) / $dbu}]
  set macro_y [snap [expr {$core_top - $macro_height}] 0.048 floor]
  set west_x [snap $core_margin 0.048 ceil]
  set east_x [snap [expr {$core_right - $macro_width}] 0.048 floor]
  place_macro -macro_name [[lindex $ordered 0] getName] -location [list $west_x $macro_y] -orientation MY
  place_macro -macro_name [[lindex $ordered 1] getName] -location [list $east_x $macro_y] -orientation R0
  foreach inst $ordered {
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [$inst getOrient] [inst_center $inst]"
  }

  # Keep the macros' pin channels for buffers
  set west_edge [expr {$west_x + $macro_width}]
  repeaters_only $west_edge $macro_y [expr {$west_edge + $macro_pin_channel}] $core_top
  repeaters_only [expr {$east_x - $macro_pin_channel}] $macro_y $east_x $core_top

  # Spread the pin groups between the macros in proportion to their size
  set from [expr {$west_edge + $macro_halo}]
  set to [expr {$east_x - $macro_halo}]
  set taken {}
  set groups {}
  foreach {group patterns} $partition_pin_groups {
    set names [pins_matching $patterns $taken]
    lappend groups $group $names
    set taken [concat $taken $names]
  }
  set left [pins_matching * $taken]
  if {[llength $left] > 0} {
    error "floorplan: pins in no group: $left"
  }
  set position $from
  set length [expr {($to - $from) / [llength $taken]}]
  foreach {group names} $groups {
    set end [expr {$position + $length * [llength $names]}]
    spread_pins $names $partition_pin_edge $position $end $partition_pin_layer
    set position $end
  }
  set summary [dict create side $side start_utilization $start]

} else {

  # Derive the notched outline from the partition
  set bank_master [[ord::get_db] findMaster $partition]
  set side [expr {double([$bank_master getWidth]) / $dbu}]
  set width [format %.3f [expr {3 * $side + 4 * $channel_width}]]
  set height [format %.3f [expr {2 * $side + 2 * $channel_width}]]
  set notch_x [format %.3f [expr {$width / 2}]]
  set notch_y [format %.3f [expr {$side + $channel_width}]]
  set m $core_margin
  set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
  set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] \
    $m [expr {$height - $m}]]
  puts "floorplan: P = $side um, die $width x $height um, notch from ($notch_x, $notch_y)"
  initialize_floorplan -site $site -die_area $die -core_area $core
  source $platform/openRoad/make_tracks.tcl

  # Place banks 1 to 3 on the south edge and bank 0 mirrored above them
  # The banks are placed in the database, since place_macro keeps a macro
  # inside the core and the south row stands on the die edge below it.
  set banks [macros_of $partition]
  foreach inst $banks {
    regexp {(\d+)$} [$inst getName] -> index
    if {$index == 0} {
      set location [list $channel_width $notch_y]
      set orientation MX
    } else {
      set location [list [expr {$channel_width + ($index - 1) * ($side + $channel_width)}] 0]
      set orientation R0
    }
    $inst setOrient $orientation
    $inst setLocation {*}[lmap value $location {expr {round($value * $dbu)}}]
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at $location $orientation"
  }

  # Stand the store-set macros against the north edge, pins facing each other
  set tables [macros_of $ssit_macro]
  set master [[lindex $tables 0] getMaster]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
  set macro_y [snap [expr {$core_top - $macro_height}] 0.048 floor]
  set west_x [snap [expr {$channel_width + $side + $macro_halo}] 0.048 ceil]
  set east_x [snap [expr {$notch_x - $m - $macro_width}] 0.048 floor]
  place_macro -macro_name [[lindex $tables 0] getName] -location [list $west_x $macro_y] -orientation MY
  place_macro -macro_name [[lindex $tables 1] getName] -location [list $east_x $macro_y] -orientation R0
  foreach inst $tables {
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [$inst getOrient] [inst_center $inst]"
  }
  set west_edge [expr {$west_x + $macro_width}]
  repeaters_only $west_edge $macro_y [expr {$west_edge + $macro_pin_channel}] $core_top
  repeaters_only [expr {$east_x - $macro_pin_channel}] $macro_y $east_x $core_top

  # Leave the gaps between the south banks and the channel past the notch to repeaters
  # Every net to bank 3 and the east strip crosses the notch line there, and
  # logic placed in these strips adds nets that cross it too.
  set south_top [expr {$side + $channel_width}]
  set repeater_areas [list \
    [list [expr {$channel_width + $side}] 0 [expr {2 * $channel_width + $side}] $side] \
    [list [expr {2 * $channel_width + 2 * $side}] 0 [expr {3 * $channel_width + 2 * $side}] $side] \
    [list $notch_x $side [expr {3 * $channel_width + 3 * $side}] $south_top]]
  foreach area $repeater_areas {
    repeaters_only {*}$area
    puts [format "floorplan: repeaters only in (%.3f %.3f) to (%.3f %.3f)" {*}$area]
  }

  # Place the pins of each interface on its edge
  set spans [dict create \
    north [list $m [expr {$notch_x - $m}] M5] \
    west [list $m [expr {$height - $m}] M4] \
    south [list [expr {$channel_width + $side}] [expr {2 * $channel_width + $side}] M5] \
    east [list $m [expr {$notch_y - $m}] M4]]
  set taken {}
  foreach {edge patterns} $top_pin_plan {
    set names [pins_matching $patterns $taken]
    set taken [concat $taken $names]
    lassign [dict get $spans $edge] from to layer
    spread_pins $names $edge $from $to $layer
  }
  set left [pins_matching * $taken]
  if {[llength $left] > 0} {
    error "floorplan: pins on no edge: $left"
  }
  set summary [dict create side $side width $width height $height notch_x $notch_x notch_y $notch_y \
    repeater_areas [llength $repeater_areas]]
}

# Insert taps and end caps, cutting rows around the macros
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform/openRoad/tapcell.tcl

# Record the floorplan figures
dict set summary cell_area [format %.2f $cell_area]
dict set summary macro_area [format %.2f $macro_area]
set channel [open $build/floorplan.txt w]
dict for {key value} $summary {
  puts $channel "$key $value"
}
close $channel
write_db $build/floorplan.odb
puts "floorplan: wrote $build/floorplan.odb"
