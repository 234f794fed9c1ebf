# Abstract read back

source [file dirname [info script]]/../common.tcl
set lef $::env(ABSTRACT_LEF)
set power_layer $::env(POWER_LAYER)
set obstructed_layers $::env(OBSTRUCTED_LAYERS)
set failures 0

proc fail {message} {
  puts "check_abstract: FAIL $message"
  incr ::failures
}

# Read the die outline from the DEF header
set channel [open $build/final.def]
set header ""
while {[gets $channel line] >= 0} {
  append header $line\n
  if {[string match DIEAREA* $line]} {
    break
  }
}
close $channel
if {![regexp {\nDIEAREA([^;]*);} $header -> words]} {
  error "check_abstract: no DIEAREA in $build/final.def"
}
set outline [regexp -all -inline -- {-?\d+} $words]
if {[llength $outline] == 4} {
  lassign $outline x1 y1 x2 y2
  set outline [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2]
}
set xs {}
set ys {}
foreach {x y} $outline {
  lappend xs $x
  lappend ys $y
}
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set top [tcl::mathfunc::max {*}$ys]

# Measure the outline's area
set outline_area 0
set count [expr {[llength $outline] / 2}]
for {set index 0} {$index < $count} {incr index} {
  set next [expr {($index + 1) % $count}]
  lassign [lrange $outline [expr {2 * $index}] [expr {2 * $index + 1}]] x1 y1
  lassign [lrange $outline [expr {2 * $next}] [expr {2 * $next + 1}]] x2 y2
  set outline_area [expr {$outline_area + $x1 * $y2 - $x2 * $y1}]
}
set outline_area [expr {abs($outline_area) / 2}]

# Point in the outline or on its boundary
proc in_outline {x y} {
  set points $::outline
  set count [expr {[llength $points] / 2}]
  set crossings 0
  for {set index 0} {$index < $count} {incr index} {
    set next [expr {($index + 1) % $count}]
    lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] x1 y1
    lassign [lrange $points [expr {2 * $next}] [expr {2 * $next + 1}]] x2 y2
    if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$x1 == $x2 && $x1 > $x && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# Box inside the outline
# A box lies inside a rectangle with a notched corner when its own corners do and
# no corner of the outline lies strictly inside it.
proc box_in_outline {x1 y1 x2 y2} {
  foreach {x y} [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2] {
    if {![in_outline $x $y]} {
      return 0
    }
  }
  foreach {x y} $::outline {
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# Outline edge that a pin box touches
proc pin_edge {x1 y1 x2 y2} {
  set points $::outline
  set count [expr {[llength $points] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set next [expr {($index + 1) % $count}]
    lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] ex1 ey1
    lassign [lrange $points [expr {2 * $next}] [expr {2 * $next + 1}]] ex2 ey2
    if {$ex1 == $ex2 && ($x1 == $ex1 || $x2 == $ex1) && $y1 >= min($ey1, $ey2) && $y2 <= max($ey1, $ey2)} {
      return [expr {$ex1 == $::left ? "west" : $ex1 == $::right ? "east" : "notch"}]
    }
    if {$ey1 == $ey2 && ($y1 == $ey1 || $y2 == $ey1) && $x1 >= min($ex1, $ex2) && $x2 <= max($ex1, $ex2)} {
      return [expr {$ey1 == $::bottom ? "south" : $ey1 == $::top ? "north" : "notch"}]
    }
  }
  return inside
}

# Shapes of a database or library pin, each {layer x1 y1 x2 y2}
proc bterm_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Read the final database, then the abstract beside it
read_db $build/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $left $bottom $right $top]} {
  fail "the DEF outline's bounding box differs from the database's die"
}
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
  error "check_abstract: no macro $design in $lef"
}
puts "check_abstract: read $lef, macro $design of class [$master getType]"

# Check the size and class
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}
if {[$master getWidth] != $right - $left || [$master getHeight] != $top - $bottom} {
  fail "size [$master getWidth] x [$master getHeight] differs from the die's bounding box"
}

# Expect each signal pin on its planned edge
set planned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$is_partition} {
    dict set planned $name $partition_pin_edge
    continue
  }
  foreach {edge patterns} $top_pin_plan {
    if {[lsearch -exact [pins_matching $patterns] $name] >= 0} {
      dict set planned $name $edge
      break
    }
  }
}

# Compare every signal pin with the database, shape for shape
set signal_count 0
set table {}
set pin_area {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    fail "pin $name is missing"
    continue
  }
  set shapes [mterm_shapes $mterm]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    dict incr pin_area $layer [expr {($x2 - $x1) * ($y2 - $y1)}]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  if {$shapes ne [bterm_shapes $bterm]} {
    fail "pin $name has shapes $shapes, the database [bterm_shapes $bterm]"
  }
  if {[llength $shapes] != 1} {
    fail "pin $name has [llength $shapes] shapes"
    continue
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  set edge [pin_edge $x1 $y1 $x2 $y2]
  dict incr table "$edge $layer"
  if {![dict exists $planned $name]} {
    fail "pin $name is on the $edge edge and in no edge's plan"
  } elseif {[dict get $planned $name] ne $edge} {
    fail "pin $name is on the $edge edge, planned on the [dict get $planned $name] edge"
  }
}
set mterm_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr mterm_count
  }
}
if {$mterm_count != $signal_count} {
  fail "$mterm_count signal pins in the abstract, $signal_count in the database"
}
puts "check_abstract: $signal_count signal pins match the database"
puts [format "check_abstract: %-8s %-6s %s" edge layer pins]
foreach key [lsort [dict keys $table]] {
  puts [format "check_abstract: %-8s %-6s %d" {*}$key [dict get $table $key]]
}
foreach key [dict keys $table] {
  if {[lindex $key 0] in {notch inside}} {
    fail "[dict get $table $key] pins on the $key"
  }
}

# Check the supply pins on the power layer alone
foreach net {VDD VSS} type {POWER GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || $mterm eq ""} {
    fail "no $net pin"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    fail "$net is [$mterm getSigType], not $type"
  }
  set shapes [mterm_shapes $mterm]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set expected [lsearch -all -inline -index 0 [bterm_shapes [$block findBTerm $net]] $power_layer]
  if {$layers ne [list $power_layer]} {
    fail "$net has shapes on $layers"
  }
  if {[llength $shapes] == 0 || $shapes ne $expected} {
    fail "$net has [llength $shapes] shapes, the database [llength $expected] on $power_layer"
  }
  foreach shape $shapes {
    if {![box_in_outline {*}[lrange $shape 1 end]]} {
      fail "$net shape $shape lies outside the outline"
    }
  }
  puts "check_abstract: $net has [llength $shapes] shapes on $power_layer"
}

# Check that the obstructions cover the outline less the pins, and nothing else
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [dict keys $obstructions] {
  if {$layer ni $obstructed_layers} {
    fail "obstruction on $layer"
  }
}
foreach layer $obstructed_layers {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer"
    continue
  }
  set boxes [dict get $obstructions $layer]
  set area 0
  set outside 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    if {![box_in_outline $x1 $y1 $x2 $y2]} {
      incr outside
    }
  }
  set overlaps 0
  set pins [lsearch -all -inline -index 0 [concat {*}[lmap mterm [$master getMTerms] {mterm_shapes $mterm}]] $layer]
  set others [concat $boxes [lmap pin $pins {lrange $pin 1 end}]]
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes $index] x1 y1 x2 y2
    foreach other [lrange $others [expr {$index + 1}] end] {
      lassign $other ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        incr overlaps
      }
    }
  }
  set expected $outline_area
  if {[dict exists $pin_area $layer]} {
    set expected [expr {$expected - [dict get $pin_area $layer]}]
  }
  puts "check_abstract: $layer obstructed by [llength $boxes] rectangles, area $area of $expected,\
    $outside outside the outline, $overlaps overlaps"
  if {$outside > 0 || $overlaps > 0 || $area != $expected} {
    fail "$layer obstruction does not cover exactly the outline less the pins"
  }
}

# Check the outline on the overlap layer
# OpenROAD drops this shape, since the kit's technology LEF leaves the layer out,
# so it is read from the text.
set channel [open $lef]
set text [read $channel]
close $channel
set is_rectangle [expr {$outline_area == ($right - $left) * ($top - $bottom)}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[regexp {LAYER OVERLAP ;\s*POLYGON\s+([^;]+);} $text -> numbers]} {
  set points [lmap value $numbers {expr {round($value * $dbu)}}]
  if {$points ne $outline} {
    fail "OVERLAP polygon $points differs from the outline $outline"
  }
  puts "check_abstract: OVERLAP polygon matches the outline, [expr {[llength $points] / 2}] points"
} elseif {!$is_rectangle} {
  fail "no OVERLAP polygon for a rectilinear outline"
}

if {$failures > 0} {
  error "check_abstract: $failures failures"
}
puts "check_abstract: PASS $lef"
