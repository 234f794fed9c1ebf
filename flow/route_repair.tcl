# Move the standard cells under the markers that detailed routing left, and route again
# Sourced by the route and ECO stages at the top when markers stay after their
# detailed route. A marker between two pin-access vias of one cell stays
# however often its nets are rerouted, because the router picks a cell's access
# points from the cell's offset to the track grid. Each cell that overlaps a
# marker moves by one or two sites along its row to a free place, which gives
# it other access points, and every net on it is routed again. Two rounds at
# most. It uses block, report, markers, route_options, build, started and
# repair_stage (eco, or route when unset, which names its reports) from the
# stage that sources it, and leaves report and markers updated.
#
# The route stage's strips along the notch's edges are taken away first. They
# keep vias clear of the notch during the main passes, but the checker merges
# each strip with the notch's own obstruction into wide metal, and at the
# notch's southwest corner, where wires turn north round the notch, two
# markers between a wire and a strip's west end stayed through every pass
# (runs route-57, 58 and 60). Sign-off judges the wires against the notch's
# own obstructions, which the strips only widen. The router reads the
# obstructions at its first call in a session and keeps them (in run route-61
# the same markers stayed after the strips had gone from the database, now
# naming no obstruction), so the moves and routes then run in a session of
# their own, flow/route_fresh.tcl, and the stage reads back its routed nets,
# its cell moves and its marker report. The first round there frees the
# marker nets even where no cell moves.

# The session of its own is the script beside this one
set route_repair_dir [file dirname [file normalize [info script]]]

# The route stage sets no repair_stage, and its reports are named route_*
if {![info exists repair_stage]} {
  set repair_stage route
}

# Take away the strips that the route stage put along the notch's edges
# The notch is the obstruction on M1 that reaches the die's northeast corner.
# A strip is an obstruction 0.2 um deep on a routing layer along its south
# edge (on horizontal layers) or its west edge (on vertical ones).
proc remove_notch_strips {block} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set depth [expr {round(0.2 * $dbu)}]
  set die [$block getDieArea]
  set notch "NULL"
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] &&
        [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
      set notch $box
    }
  }
  if {$notch eq "NULL"} {
    error "$::repair_stage: no notch obstruction on M1 at the die's northeast corner"
  }
  set notch_x [$notch xMin]
  set notch_y [$notch yMin]
  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set along_south [expr {[$box xMin] == $notch_x && [$box xMax] == [$die xMax] &&
      [$box yMin] == $notch_y - $depth && [$box yMax] == $notch_y}]
    set along_west [expr {[$box xMin] == $notch_x - $depth && [$box xMax] == $notch_x &&
      [$box yMin] == $notch_y && [$box yMax] == [$die yMax]}]
    if {$along_south || $along_west} {
      lappend strips [$layer getName]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {[llength $strips] > 0} {
    puts "$::repair_stage: notch strips taken away on [join $strips {, }]"
  }
  return [llength $strips]
}

# Cells of the core that overlap a box, widened by a margin
proc cells_near_box {block x0 y0 x1 y1 margin} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 - $margin && [$box xMin] < $x1 + $margin &&
        [$box yMax] > $y0 - $margin && [$box yMin] < $y1 + $margin} {
      lappend found $inst
    }
  }
  return $found
}

# Whether a box lies inside a row and clear of every other instance and placement blockage
proc place_is_free {block inst x0 y0 x1 y1} {
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 0
    }
  }
  # Soft blockages are the floorplan's repeater areas, where the legalizer puts
  # buffers, so only hard ones keep a moved cell out
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 0
    }
  }
  return 1
}

# Move the cells at each marker and free the wires of their nets and of the marker's nets
# With nothing to move, the marker nets are freed only when free_anyway is set.
proc move_cells_at_markers {block report free_anyway} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set margin [expr {round(0.02 * $dbu)}]
  set moved {}
  set nets {}
  foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $report] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
    foreach inst [cells_near_box $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $margin] {
      if {[dict exists $moved [$inst getName]]} {
        continue
      }
      set site [[$inst getMaster] getSite]
      if {$site eq "NULL"} {
        continue
      }
      set step [$site getWidth]
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      foreach sites {1 -1 2 -2} {
        set shift [expr {$sites * $step}]
        if {[place_is_free $block $inst [expr {[$box xMin] + $shift}] [$box yMin] \
            [expr {[$box xMax] + $shift}] [$box yMax]]} {
          $inst setLocation [expr {$x + $shift}] $y
          dict set moved [$inst getName] $sites
          if {[info exists ::repair_moves]} {
            lappend ::repair_moves [$inst getName] [expr {$x + $shift}] $y
          }
          puts [format "%s: %s (%s) moved by %d sites, at marker (%s, %s) - (%s, %s) on %s" \
            $::repair_stage [$inst getName] [[$inst getMaster] getName] $sites $x0 $y0 $x1 $y1 $layer]
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
          break
        }
      }
    }
  }
  if {[dict size $moved] == 0 && !$free_anyway} {
    return 0
  }
  if {[dict size $moved] > 0} {
    check_placement -verbose
  }
  set freed 0
  dict for {name net} $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "$::repair_stage: [dict size $moved] cells moved at markers, wires of $freed nets freed"
  return [expr {[dict size $moved] + $freed}]
}

# Route in a session of its own, and read its nets, moves and markers back
proc route_in_fresh_session {block} {
  global build route_options repair_stage
  set database $build/${repair_stage}_fresh_in.odb
  set report_file $build/${repair_stage}_fresh_in.rpt
  write_db $database
  set channel [open $report_file w]
  puts -nonewline $channel $::report
  close $channel
  set log $build/${repair_stage}_fresh.log
  set script [file join $::route_repair_dir route_fresh.tcl]
  puts "$repair_stage: strips taken away, routing again in a session of its own (log $log)"
  if {[catch {exec env REPAIR_DB=$database REPAIR_REPORT=$report_file REPAIR_STAGE=$repair_stage \
      REPAIR_ROUTE_OPTIONS=$route_options openroad -no_init -exit $script > $log 2>@1} message]} {
    error "$repair_stage: the session of its own failed, see $log: $message"
  }
  set channel [open $build/${repair_stage}_fresh_moves.txt]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set routed_there ""
  set moved 0
  foreach line $lines {
    if {[regexp {^routed (\d+)$} $line -> count]} {
      set routed_there $count
    } elseif {[regexp {^move (\S+) (-?\d+) (-?\d+)$} $line -> name x y]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$repair_stage: moved cell $name is not in the stage's database"
      }
      $inst setLocation $x $y
      incr moved
    } else {
      error "$repair_stage: unread line in $build/${repair_stage}_fresh_moves.txt: $line"
    }
  }
  if {$routed_there eq ""} {
    error "$repair_stage: no count of routed nets in $build/${repair_stage}_fresh_moves.txt"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_def -floorplan_initialize $build/${repair_stage}_fresh_nets.def
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed != $routed_there} {
    error "$repair_stage: $routed routed nets read back, the session of its own had $routed_there"
  }
  if {$moved > 0} {
    check_placement -verbose
  }
  set channel [open $build/${repair_stage}_drc.rpt]
  set ::report [read $channel]
  close $channel
  set ::markers [regexp -all -line {^\s*violation type} $::report]
  puts "$repair_stage: read back $routed routed nets and $moved cell moves, $::markers violations left"
}

if {[remove_notch_strips $block] > 0} {
  route_in_fresh_session $block
} else {
  for {set round 1} {$round <= 2 && $markers > 0} {incr round} {
    set free_anyway [expr {$round == 1 && [info exists repair_free_first] && $repair_free_first}]
    if {[move_cells_at_markers $block $report $free_anyway] == 0} {
      break
    }
    detailed_route {*}$route_options -output_drc $build/${repair_stage}_drc.rpt \
      -output_maze $build/${repair_stage}_maze.log -verbose 1
    set channel [open $build/${repair_stage}_drc.rpt]
    set report [read $channel]
    close $channel
    set markers [regexp -all -line {^\s*violation type} $report]
    puts "$repair_stage: detailed route after moving cells in [expr {[clock seconds] - $started}] s, $markers violations left"
  }
}
