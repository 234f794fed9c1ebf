# Routing view of the partition for the top's global router

# The global router takes a block's obstruction on one layer away from the
# layer above it too. Over each partition M5 left M6 three of eight tracks in
# the corridor, and M6 left M7 none beyond it, so nets at bank 0 were sent
# around it. For global routing every copy takes a view without those two
# layers, whose shapes stand as routing blockages of the top instead, and the
# partition's own abstract is put back before timing and detailed routing.
set routing_view_blockages {}

# Swap every copy to the view and block its M5 and M6 shapes
proc show_routing_view {} {
  global build build_root partition timing_corners routing_view_blockages
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set view ${partition}_groute

  # Read the abstract without its M5 and M6 obstructions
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
    regsub -all "\\m$partition\\M" $line $view line
    lappend view_lines $line
  }
  if {[llength $view_shapes] == 0} {
    error "routing view: no M5 or M6 obstruction in $abstract"
  }

  # Load the view, which a routed database may already hold
  set view_master [[ord::get_db] findMaster $view]
  if {$view_master eq "NULL"} {
    set view_lef $build/$view.lef
    set channel [open $view_lef w]
    puts $channel [join $view_lines \n]
    close $channel
    read_lef -library $view_lef
    set view_master [[ord::get_db] findMaster $view]
  }

  # Give the view the partition's timing, which the timer checks when a master is swapped
  foreach corner $timing_corners {
    set channel [open $build_root/$partition/${partition}_$corner.lib]
    set text [read $channel]
    close $channel
    set renamed [regsub -all "\\m${partition}(_$corner)?\\M" $text "${view}\\1"]
    set channel [open $build/${view}_$corner.lib w]
    puts -nonewline $channel $renamed
    close $channel
    read_liberty -corner $corner $build/${view}_$corner.lib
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
    if {$orient ni {R0 MX MY R180}} {
      error "routing view: [$inst getName] has orientation $orient"
    }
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
      lappend routing_view_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] + $left}] [expr {[$box yMin] + $bottom}] \
        [expr {[$box xMin] + $right}] [expr {[$box yMin] + $top}]]
    }
    $inst swapMaster $view_master
  }
  puts "routing view: [llength $routing_view_blockages] partition shapes on M5 and M6 stand as routing blockages"
}

# Swap every copy back to the partition's abstract
proc restore_abstract {} {
  global partition
  set master [[ord::get_db] findMaster $partition]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "${partition}_groute"} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "routing view: $count copies back on the abstract"
}

# Remove the blockages before detailed routing
proc remove_routing_view_blockages {} {
  global routing_view_blockages
  foreach obstruction $routing_view_blockages {
    odb::dbObstruction_destroy $obstruction
  }
  puts "routing view: [llength $routing_view_blockages] blockages removed"
  set routing_view_blockages {}
}
