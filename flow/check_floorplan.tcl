# Floorplan and scan check

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
load_views
set database $build/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
puts "check: $design from $database"

# Report one rule
proc rule {name passed detail} {
  if {$passed} {
    puts "check: pass  $name ($detail)"
  } else {
    puts "check: FAIL  $name ($detail)"
    incr ::failures
  }
}

# Box of an object in microns
proc microns {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Read the floorplan figures
set summary [dict create]
set channel [open $build/floorplan.txt]
foreach line [split [string trim [read $channel]] \n] {
  dict set summary {*}$line
}
close $channel
lassign [microns [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set side [dict get $summary side]

# Sort the cells
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
rule placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Check the partition's outline, utilization and macros
if {$is_partition} {
  set width [expr {$die_x2 - $die_x1}]
  set height [expr {$die_y2 - $die_y1}]
  set steps [expr {$width / $floorplan_grid}]
  rule square_outline [expr {abs($width - $height) < 1e-3 && abs($width - $side) < 1e-3}] \
    "die $width x $height um, P = $side um"
  rule outline_grid [expr {abs($steps - round($steps)) < 1e-3}] [format "P is %.3f steps of %s um" $steps $floorplan_grid]
  set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
  set start [expr {([dict get $summary cell_area] + [dict get $summary macro_area]) / $core_area}]
  rule start_utilization [expr {abs($start - $start_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% against %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]

  # Payload macros against the pin edge, pins facing the middle
  set payload {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $payload_macro} {
      lappend payload $inst
    }
  }
  rule payload_macros [expr {[llength $payload] == 2}] "[llength $payload] $payload_macro"
  foreach inst $payload {
    lassign [microns [$inst getBBox]] x1 y1 x2 y2
    set orient [$inst getOrient]
    set pins_west [expr {$orient in {R0 MX}}]
    set facing_logic [expr {$pins_west ? $x1 > ($die_x1 + $die_x2) / 2 : $x2 < ($die_x1 + $die_x2) / 2}]
    rule "macro_edge [$inst getName]" [expr {$core_y2 - $y2 < 0.1}] [format "%.3f um below the core's pin edge" [expr {$core_y2 - $y2}]]
    rule "macro_orientation [$inst getName]" $facing_logic "$orient at x $x1 to $x2"
  }
} else {

  # Check the notched outline and the channels
  set width [dict get $summary width]
  set height [dict get $summary height]
  set notch_x [dict get $summary notch_x]
  set notch_y [dict get $summary notch_y]
  rule outline [expr {abs($width - (3 * $side + 4 * $channel_width)) < 1e-3 && abs($height - (2 * $side + 2 * $channel_width)) < 1e-3}] \
    "die $width x $height um from P = $side um"
  set banks [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition} {
      regexp {(\d+)$} [$inst getName] -> index
      dict set banks $index [microns [$inst getBBox]]
      set expected [expr {$index == 0 ? "MX" : "R0"}]
      rule "bank_orientation [$inst getName]" [expr {[$inst getOrient] eq $expected}] [$inst getOrient]
    }
  }
  rule banks [expr {[dict size $banks] == 4}] "[dict size $banks] copies of $partition"
  lassign [dict get $banks 0] b0x1 b0y1 b0x2 b0y2
  lassign [dict get $banks 1] b1x1 b1y1 b1x2 b1y2
  lassign [dict get $banks 2] b2x1 b2y1 b2x2 b2y2
  lassign [dict get $banks 3] b3x1 b3y1 b3x2 b3y2
  set gaps [dict create \
    west_of_bank1 [expr {$b1x1 - $die_x1}] \
    bank1_to_bank2 [expr {$b2x1 - $b1x2}] \
    bank2_to_bank3 [expr {$b3x1 - $b2x2}] \
    east_of_bank3 [expr {$width - $b3x2}] \
    south_of_row [expr {$b1y1 - $die_y1}] \
    central_channel [expr {$b0y1 - $b1y2}] \
    west_of_bank0 [expr {$b0x1 - $die_x1}] \
    north_of_bank0 [expr {$height - $b0y2}]]
  dict for {gap value} $gaps {
    rule "gap $gap" [expr {$value >= -1e-3 && $value <= $channel_width + 1e-3}] [format "%.3f um" $value]
  }

  # Store-set macros against the north edge, pins facing each other
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $ssit_macro} {
      continue
    }
    lassign [microns [$inst getBBox]] x1 y1 x2 y2
    set middle [expr {($b0x2 + $notch_x) / 2}]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    set facing_logic [expr {$pins_west ? $x1 > $middle : $x2 < $middle}]
    rule "macro_edge [$inst getName]" [expr {$core_y2 - $y2 < 0.1}] [format "%.3f um below the core's north edge" [expr {$core_y2 - $y2}]]
    rule "macro_orientation [$inst getName]" $facing_logic "[$inst getOrient] at x $x1 to $x2"
  }
}

# Keep cells out of the macros' halos
set intruders 0
foreach macro $macros {
  lassign [microns [$macro getBBox]] x1 y1 x2 y2
  set x1 [expr {$x1 - $macro_halo + 0.01}]
  set y1 [expr {$y1 - $macro_halo + 0.01}]
  set x2 [expr {$x2 + $macro_halo - 0.01}]
  set y2 [expr {$y2 + $macro_halo - 0.01}]
  foreach inst $cells {
    lassign [microns [$inst getBBox]] cx1 cy1 cx2 cy2
    if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} {
      incr intruders
    }
  }
}
rule macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Keep pin channels beside the macros
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channels
  }
}
set expected_channels 0
if {[dict exists $summary repeater_areas]} {
  set expected_channels [dict get $summary repeater_areas]
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $partition} {
    incr expected_channels
  }
}
rule pin_channels [expr {$channels == $expected_channels}] "$channels soft blockages for $expected_channels macro pin edges and repeater areas"

# Check every pin's edge and layer
set wanted_edge [dict create]
set taken {}
if {!$is_partition} {
  foreach {edge patterns} $top_pin_plan {
    foreach name [pins_matching $patterns $taken] {
      dict set wanted_edge $name $edge
      lappend taken $name
    }
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$is_partition} {
    set wanted $partition_pin_edge
  } else {
    set wanted [expr {[dict exists $wanted_edge $name] ? [dict get $wanted_edge $name] : ""}]
  }
  switch $wanted {
    north {set ok [expr {abs($y - $die_y2) < 0.2}]}
    south {set ok [expr {abs($y - $die_y1) < 0.2 && (![info exists b1x2] || ($x > $b1x2 && $x < $b2x1))}]}
    west  {set ok [expr {abs($x - $die_x1) < 0.2}]}
    east  {set ok [expr {abs($x - $die_x2) < 0.2 && (![info exists notch_y] || $y < $notch_y)}]}
    default {set ok 0}
  }
  if {!$ok || ($is_partition && $layer ne $partition_pin_layer)} {
    lappend misplaced "$name on $layer at $x $y, wanted $wanted"
  }
}
rule pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Check the routing layers and supply pins
set max_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
rule routing_layer [expr {$max_routing_layer eq ($is_partition ? "M6" : "M7")}] "signals up to $max_routing_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        incr high_pins
      }
    }
  }
}
rule pin_layers [expr {$high_pins == 0}] "$high_pins pins above $max_routing_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
if {$is_partition} {
  set supply_pin_layers {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set supply_pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  rule supply_pins [expr {[dict keys $supply_pin_layers] eq $corridor_layer}] "supply pins on [dict keys $supply_pin_layers]"
  rule corridor [expr {$corridor_layer eq "M6" && $corridor_depth >= 20.0}] "$corridor_layer kept for the top over $corridor_depth um"
} else {
  rule supply_mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "straps on [lsort [dict keys $supply_layers]]"
}

# Trace the scan chains from their inputs
proc scan_sinks {net} {
  set sinks {}
  set visited {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match scan_lockup_* [$inst getName]] && [string match DLL* $master] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

set lengths {}
set broken {}
set chained 0
set crossings 0
set unguarded 0
set bad_heads {}
set bad_ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "chain $chain has no input"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set elements {}
  set last_clock ""
  set guarded 0
  for {set step 0} {$step < 100000} {incr step} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend broken "chain $chain forks or stops after $flops flops ([llength $sinks] sinks)"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "latch"} {
      set guarded 1
      lappend elements [list latch [$object getName] [clock_root [$object findITerm CLK]]]
      set net [[$object findITerm Q] getNet]
    } else {
      set clock [clock_root [$object findITerm CLK]]
      if {$last_clock ne "" && $clock ne $last_clock} {
        incr crossings
        if {!$guarded} {
          incr unguarded
        }
      }
      set last_clock $clock
      set guarded 0
      incr flops
      lappend elements [list flop [$object getName] $clock]
      set net [[$object findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      lappend broken "chain $chain ends open after $flops flops"
      break
    }
  }
  lappend lengths $flops
  incr chained $flops
  if {[llength $elements] == 0} {
    continue
  }

  # Check the chain's head
  # A partition chain opens on a lockup latch clocked like its first flop, and
  # a top chain opens on a clk flop.
  lassign [lindex $elements 0] head_kind head_name head_clock
  lassign [lindex $elements 1] next_kind next_name next_clock
  if {$is_partition} {
    set head_ok [expr {$head_kind eq "latch" && $next_kind eq "flop" && $head_clock eq $next_clock}]
  } else {
    set head_ok [expr {$head_kind eq "flop" && $head_clock eq "clk"}]
  }
  if {!$head_ok} {
    lappend bad_heads "chain $chain opens on $head_kind $head_name ($head_clock)"
  }

  # Check the chain's tail: a clk flop, and no synchronizer's first stage
  lassign [lindex $elements end] tail_kind tail_name tail_clock
  if {$tail_kind ne "flop"} {
    lappend bad_ends "chain $chain ends on $tail_kind $tail_name"
  } elseif {$tail_clock ne "clk"} {
    lappend bad_ends "chain $chain ends on $tail_name of $tail_clock"
  } elseif {[synchronizer_first_stage $tail_name]} {
    lappend bad_ends "chain $chain ends on synchronizer stage $tail_name"
  }
}
set scan_flops 0
foreach inst $cells {
  if {[lsearch -exact [dict values $scan_flop_map] [[$inst getMaster] getName]] >= 0} {
    incr scan_flops
  }
}
rule scan_chains [expr {[llength $broken] == 0}] "[llength $lengths] chains traced [lrange $broken 0 2]"
rule scan_coverage [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops chained"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
  rule scan_balance [expr {$spread <= $scan_length_tolerance}] \
    [format "lengths %d to %d, spread %.2f%%" $shortest $longest [expr {100 * $spread}]]
}
rule scan_clock_crossings [expr {$unguarded == 0}] "$crossings clock changes, $unguarded without a lockup latch"
if {$is_partition} {
  set wanted "a lockup latch on the first flop's clock"
} else {
  set wanted "a clk flop"
}
rule scan_heads [expr {[llength $bad_heads] == 0}] \
  "[llength $bad_heads] of $scan_chain_count chains do not open on $wanted [lrange $bad_heads 0 2]"
rule scan_tails [expr {[llength $bad_ends] == 0}] \
  "[llength $bad_ends] of $scan_chain_count chains end on a latch, another clock or a synchronizer's first stage [lrange $bad_ends 0 2]"

# Report the placed utilization
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}
puts [format "check: placed cells %d, cell area %.1f um2, macro area %.1f um2" [llength $cells] $cell_area $macro_area]

if {$failures > 0} {
  puts "check: $failures rules failed"
  exit 1
}
puts "check: every rule passed"
