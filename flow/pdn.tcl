# Power grid

source [file dirname [info script]]/common.tcl
load_views
read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the cells
# M5 and M6 straps every 5.4 um (20 rows) leave 85% of M6 tracks to the top's
# corridor.
if {$is_partition} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add an M5 strap pair beside each payload macro's halo
# The core straps stop at a macro's halo, which left the input and hold
# buffers between the odd macro and the pin edge 5 um from the nearest M5
# strap, and the partition at 0.73% of VSS drop in sign-off (run route-48c).
# One pair just outside the halo, on the side of the logic, took a trial
# analysis of that database to 0.24%.
set memory_halo 2.0
if {$is_partition} {
  set core [$block getCoreArea]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $payload_macro} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $core_middle} {
      set pair_left [expr {double([$box xMax]) / $dbu + $memory_halo + 0.36}]
    } else {
      set pair_left [expr {double([$box xMin]) / $dbu - $memory_halo - 0.36 - 0.312}]
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [expr {$pair_left + 0.06 - $core_x}] -number_of_straps 1
    puts [format "pdn: M5 strap pair at x = %.3f um beside %s" $pair_left [$inst getName]]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {!$is_partition} {

  # Align the mesh to bumps on a 50 um grid, VDD and VSS in a checkerboard
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set core_y [expr {double([$core yMin]) / $dbu}]
  set bump_pitch 50.0
  set bump_pad 16.0
  set strap_width 2.0
  set strap_spacing 2.0
  set summary [dict create]
  foreach line [split [string trim [read [open $build/floorplan.txt]]] \n] {
    dict set summary {*}$line
  }
  set notch_x [dict get $summary notch_x]
  set notch_y [dict get $summary notch_y]

  # Run a VDD and VSS strap pair every 8.3 um, one under each bump column and row
  # M8 and M9 take at most 2 um a strap, and sign-off gives them 0.4 ohm a
  # square, so the mesh needs many straps. With one pair every 25 um the top
  # dropped 2.7%, and with one every 8.3 um about 1.1% in a trial analysis.
  set strap_pitch [expr {$bump_pitch / 6}]
  set first_bump [expr {$bump_pitch / 2}]
  set vdd_offset [expr {$first_bump - $strap_spacing / 2 - $strap_width - $core_x}]
  set vdd_offset_y [expr {$first_bump - $strap_spacing / 2 - $strap_width - $core_y}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $vdd_offset_y
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $vdd_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Join the partitions' M6 pins from the M7 straps
  define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# Join the SRAMs' M4 supply pins from wide M5 straps
# Each payload macro draws 2 mW through its M4 pin stripes, so it gets its own
# 1 um M5 straps every 3 um, tied up to the M6 straps.
define_pdn_grid -name memories -macro -cells [list $payload_macro $ssit_macro] \
  -voltage_domains CORE -halo [lrepeat 4 $memory_halo]
add_pdn_stripe -grid memories -layer M5 -width 1.0 -spacing 0.5 -pitch 3.0 -offset 0.75
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Build the grid
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Record the bumps and their feed points on every M9 strap of the net below each pad
if {!$is_partition} {
  set straps [dict create VDD {} VSS {}]
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
          dict lappend straps $rail [list [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape xMax]) / $dbu}]]
        }
      }
    }
  }
  set channel [open $build/bumps.txt w]
  puts $channel "# net x y, then feed points on the net's M9 straps within the pad"
  for {set column 0} {$first_bump + $column * $bump_pitch + $bump_pad / 2 <= $width} {incr column} {
    for {set row 0} {$first_bump + $row * $bump_pitch + $bump_pad / 2 <= $height} {incr row} {
      set x [expr {$first_bump + $column * $bump_pitch}]
      set y [expr {$first_bump + $row * $bump_pitch}]
      if {$x + $bump_pad / 2 > $notch_x && $y + $bump_pad / 2 > $notch_y} {
        continue
      }
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set points {}
      foreach strap [lsort -unique -real -index 0 [dict get $straps $net]] {
        set left [expr {max([lindex $strap 0], $x - $bump_pad / 2)}]
        set right [expr {min([lindex $strap 1], $x + $bump_pad / 2)}]
        if {$right - $left < 1.0} {
          continue
        }
        foreach step {-6 -3 0 3 6} {
          lappend points [format "\[\"M9\", %.3f, %.3f\]" [expr {($left + $right) / 2}] [expr {$y + $step}]]
        }
      }
      if {[llength $points] == 0} {
        error "pdn: no $net strap under the bump at ($x, $y)"
      }
      puts $channel [format "%s %.1f %.1f %s" $net $x $y [join $points ", "]]
    }
  }
  close $channel
  puts "pdn: wrote the bumps and their feed points to $build/bumps.txt"
}
write_db $build/pdn.odb
puts "pdn: wrote $build/pdn.odb"
