# Channel and edge gaps at the top

set limit [expr {$::env(TARGET_GAP_UM) + 0.0}]
set file $::env(TARGET_TOP_DB)
set partition lq_bank

# Read the top's database
if {[catch {
  if {![file exists $file]} {
    error "no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
} message]} {
  puts "gaps: $message"
  puts "FAIL top_gaps: the database could not be read"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
puts "gaps: [$block getName] from $file"

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc fail {message} {
  puts "gaps: $message"
  puts "FAIL top_gaps: $message"
  exit 1
}

# Find the partitions
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition && [regexp {^u_bank(\d+)$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set banks $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "gaps: [$inst getName] [$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]])"
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
  fail "found [dict size $banks] partitions, not u_bank0 to u_bank3"
}

# Read the die outline
set points {}
set polygon [$block getDieAreaPolygon]
set vector [$polygon getPoints]
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend points [list [$point getX] [$point getY]]
}
if {[llength $points] < 4} {
  fail "the die outline has [llength $points] points"
}
if {[lindex $points 0] ne [lindex $points end]} {
  lappend points [lindex $points 0]
}
set verticals {}
set ys {}
set xs {}
for {set index 0} {$index < [llength $points] - 1} {incr index} {
  lassign [lindex $points $index] x1 y1
  lassign [lindex $points [expr {$index + 1}]] x2 y2
  if {$x1 != $x2 && $y1 != $y2} {
    fail "the die outline is not rectilinear"
  }
  if {$x1 == $x2 && $y1 != $y2} {
    lappend verticals [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
  lappend xs $x1
  lappend ys $y1
}
set ys [lsort -integer -unique $ys]
set die_x1 [tcl::mathfunc::min {*}$xs]
set die_x2 [tcl::mathfunc::max {*}$xs]
set die_y1 [lindex $ys 0]
set die_y2 [lindex $ys end]
puts "gaps: die outline [llength $verticals] vertical edges, bounding box [microns [expr {$die_x2 - $die_x1}]] x [microns [expr {$die_y2 - $die_y1}]] um"

# Vertical edges that cross a height, west to east
proc crossings {y} {
  set found {}
  foreach edge $::verticals {
    lassign $edge x low high
    if {$low < $y && $y < $high} {
      lappend found $x
    }
  }
  return [lsort -integer $found]
}

# Cut the area outside the die into rectangles, one band of heights at a time
set obstacles {}
for {set index 0} {$index < [llength $ys] - 1} {incr index} {
  set low [lindex $ys $index]
  set high [lindex $ys [expr {$index + 1}]]
  set edges [crossings [expr {($low + $high) / 2.0}]]
  if {[llength $edges] % 2} {
    fail "the die outline crosses [expr {($low + $high) / 2.0}] an odd number of times"
  }
  set from $die_x1
  foreach {enter leave} $edges {
    if {$enter > $from} {
      lappend obstacles [list "the die edge" $from $low $enter $high]
    }
    set from $leave
  }
  if {$from < $die_x2} {
    lappend obstacles [list "the die edge" $from $low $die_x2 $high]
  }
}

# Mark the top logic region east of bank 0, which is the one wider area
lassign [dict get $banks 0] b0_x1 b0_y1 b0_x2 b0_y2
set east {}
foreach x [crossings [expr {($b0_y1 + $b0_y2) / 2.0}]] {
  if {$x > $b0_x2} {
    lappend east $x
  }
}
if {[llength $east] == 0} {
  fail "no die edge east of u_bank0"
}
set region [list "the top logic region" $b0_x2 $b0_y1 [lindex $east 0] $die_y2]
lappend obstacles $region
puts "gaps: top logic region ([microns $b0_x2], [microns $b0_y1]) to ([microns [lindex $east 0]], [microns $die_y2]), left out"
foreach index {0 1 2 3} {
  lappend obstacles [concat u_bank$index [dict get $banks $index]]
}

# Measure each partition side against what it faces
# The gap of a side is the widest clear distance from it, at any point along it.
set widest 0
set widest_at ""
foreach index {0 1 2 3} {
  lassign [dict get $banks $index] x1 y1 x2 y2
  foreach side {north south east west} {
    switch $side {
      north {set along {0 2}; set start $y2; set axis 1; set sign 1}
      south {set along {0 2}; set start $y1; set axis 1; set sign -1}
      east  {set along {1 3}; set start $x2; set axis 0; set sign 1}
      west  {set along {1 3}; set start $x1; set axis 0; set sign -1}
    }
    set box [list $x1 $y1 $x2 $y2]
    set first [lindex $box [lindex $along 0]]
    set last [lindex $box [lindex $along 1]]
    set cuts [list $first $last]
    foreach obstacle $obstacles {
      foreach value [list [lindex $obstacle [expr {[lindex $along 0] + 1}]] [lindex $obstacle [expr {[lindex $along 1] + 1}]]] {
        if {$value > $first && $value < $last} {
          lappend cuts $value
        }
      }
    }
    set cuts [lsort -integer -unique $cuts]
    set gap 0
    set facing ""
    for {set cut 0} {$cut < [llength $cuts] - 1} {incr cut} {
      set middle [expr {([lindex $cuts $cut] + [lindex $cuts [expr {$cut + 1}]]) / 2.0}]
      set nearest [expr {$sign > 0 ? ($axis ? $die_y2 : $die_x2) - $start : $start - ($axis ? $die_y1 : $die_x1)}]
      set nearest_name "the die edge"
      foreach obstacle $obstacles {
        lassign $obstacle name o_x1 o_y1 o_x2 o_y2
        if {$name eq "u_bank$index"} {
          continue
        }
        set span [expr {$axis ? [list $o_x1 $o_x2] : [list $o_y1 $o_y2]}]
        if {$middle <= [lindex $span 0] || $middle >= [lindex $span 1]} {
          continue
        }
        if {$sign > 0} {
          set distance [expr {($axis ? $o_y1 : $o_x1) - $start}]
        } else {
          set distance [expr {$start - ($axis ? $o_y2 : $o_x2)}]
        }
        if {$distance >= 0 && $distance < $nearest} {
          set nearest $distance
          set nearest_name $name
        }
      }
      if {$nearest >= $gap} {
        set gap $nearest
        set facing $nearest_name
      }
    }
    puts "gaps: u_bank$index $side [microns $gap] um to $facing"
    if {$gap > $widest} {
      set widest $gap
      set widest_at "u_bank$index $side, facing $facing"
    }
  }
}

# Find the largest clear square anywhere outside the logic region
# Any clear square can slide west and then south until it meets an edge, so
# only the corners that such edges make need to be tried.
set corners_x [list $die_x1]
set corners_y [list $die_y1]
foreach obstacle $obstacles {
  lappend corners_x [lindex $obstacle 3]
  lappend corners_y [lindex $obstacle 4]
}
set square 0
set square_at ""
foreach x [lsort -integer -unique $corners_x] {
  foreach y [lsort -integer -unique $corners_y] {
    set size [expr {min($die_x2 - $x, $die_y2 - $y)}]
    foreach obstacle $obstacles {
      lassign $obstacle name o_x1 o_y1 o_x2 o_y2
      if {$x < $o_x2 && $y < $o_y2} {
        set size [expr {min($size, max($o_x1 - $x, $o_y1 - $y))}]
      }
    }
    if {$size > $square} {
      set square $size
      set square_at "([microns $x], [microns $y])"
    }
  }
}
puts "gaps: largest clear square [microns $square] um wide at $square_at"
if {$square > $widest} {
  set widest $square
  set widest_at "a clear square at $square_at"
}

set summary "widest gap [microns $widest] um at $widest_at (at most [format %g $limit] um)"
if {$widest > round($limit * $dbu)} {
  puts "FAIL top_gaps: $summary"
  exit 1
}
puts "PASS top_gaps: $summary"
