# Partition views for the top

source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
set database $::env(VIEW_DB)

# Each corner is written in a session of its own, because with several corners
# loaded every view gets the slow corner's clock to output.
set ::clock_tree_built [expr {[file tail $database] ne "place.odb"}]
open_stage $database $corner

# Take parasitics from the wires where they exist
# The extracted wires reach the timer only when read back as SPEF. Without
# that, the views of route-49 timed the partition on its pin loads alone and
# gave clock to output 255 ps where the partition's own timing read 344 ps,
# so the top met setup that flat timing missed by 85 ps.
if {[file tail $database] in {route.odb eco.odb final.odb}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/abstract_$corner.spef
  write_spef $spef
  read_spef $spef
  puts "abstract: extracted parasitics of the routed wires into $spef and read them back"
} else {
  estimate_parasitics -placement
}

# Release scan_en, so that the views carry its arcs for the top's shift mode
# The functional constraints hold it low, and the model leaves out the arcs of a held pin.
unset_case_analysis [get_ports scan_en]

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
puts "abstract: wrote $build/${design}_$corner.lib from $database"

# Hold every input pin of the view to the transition that the partition was built for
# The model gives the pins no max_transition and its arcs no slew index. Without a
# limit the top repaired none of its nets into a partition (547 pins of route-49's
# routed top took up to 0.74 ns), and with the cells' 320 ps limit flat timing still
# found bank 3's paths up to 57 ps worse than the views (route-49c).
set channel [open $build/${design}_$corner.lib]
set text [read $channel]
close $channel
set limited [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $::partition_input_slew;" text]
if {$limited == 0} {
  error "abstract: no input pin found in $build/${design}_$corner.lib"
}
set clock_pattern "(pin\\(\"clk\"\\) \\{\\s*direction : input;\\s*max_transition : )$::partition_input_slew;"
if {[regsub $clock_pattern $text "\\1$::partition_clock_slew;" text] != 1} {
  error "abstract: no clock pin found in $build/${design}_$corner.lib"
}
set channel [open $build/${design}_$corner.lib w]
puts -nonewline $channel $text
close $channel
puts "abstract: $limited input pins held to $::partition_input_slew ps, the clock pin to $::partition_clock_slew ps"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef

  # Open the M6 corridor along the pin edge in the abstract
  # The bloated abstract blocks every layer that the partition uses. The top
  # routes east to west on M6 within the corridor, where the partition's own
  # routing leaves only its supply straps, which the abstract keeps as pins.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set corridor_bottom [format %.3f [expr {double([$die yMax]) / $dbu - $corridor_depth}]]
  set channel [open $build/$design.lef]
  set lines [split [read $channel] \n]
  close $channel
  set in_obstruction 0
  set layer ""
  set edited 0
  set result {}
  foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$word eq "END"} {
      set in_obstruction 0
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$in_obstruction && $layer eq $corridor_layer &&
        [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2] &&
        $y2 > $corridor_bottom} {
      set line "${lead}$x1 $y1 $x2 $corridor_bottom ;"
      incr edited
    }
    lappend result $line
  }
  if {$edited == 0} {
    error "abstract: no $corridor_layer obstruction to open for the corridor"
  }
  set channel [open $build/$design.lef w]
  puts -nonewline $channel [join $result \n]
  close $channel
  puts "abstract: wrote $build/$design.lef with $corridor_layer open above y = $corridor_bottom um"
}
