# Clock tree

source [file dirname [info script]]/common.tcl
open_stage $build/place.odb $timing_corners
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set started [clock seconds]

# Route clocks from M4 up
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Take the SRAM clock pins off the clock nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them, so each pin joins the register
# tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $sram_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_clocks [list $inst $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts: took [llength $sram_clocks] SRAM clock pins off the clock nets"

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
puts "cts: tree built in [expr {[clock seconds] - $started}] s"

# Clock nets below a net, through the tree's buffers
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# Whether a net clocks a register
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

# Remove the buffers that a net's last sink left driving nothing
proc remove_idle_buffers {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set driver_inst [$driver getInst]
    set input_net [[$driver_inst findITerm A] getNet]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    if {$input_net eq "NULL"} {
      return
    }
    set net $input_net
  }
}

# Clock the registers north of a partition across it
# The tree reached the strip between bank 0 and the north edge only around
# the partition's west side, so those registers were clocked up to 108 ps
# after the mean in the routed top (run route-48c), where port registers may
# be 62.5 ps off. Each group of leaf buffers in such a strip is moved from
# its driver outside the strip to a new buffer among them, so that the feed
# crosses the partition on M7. The new buffer stands beside the tree's branch
# buffer above that driver and shares its input, since the repeaters that the
# tree builder put between them carry the detour.
if {!$is_partition} {
  set die [$block getDieArea]
  set strip_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set strip_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set box [$inst getBBox]
    if {[$die yMax] - [$box yMax] > 20 * $dbu} {
      continue
    }
    set groups {}
    foreach net [tree_nets [$block findNet clk]] {
      set leaf [$net getFirstOutput]
      if {$leaf eq "NULL" || ![clocks_registers $net]} {
        continue
      }
      lassign [[$leaf getInst] getLocation] x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMax]} {
        continue
      }
      set driver [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMax]} {
        continue
      }
      dict lappend groups [[$driver getInst] getName] [$leaf getInst]
    }
    dict for {driver_name leaves} $groups {
      set driver [$block findInst $driver_name]
      set branch $driver
      while {[string match wire* [$branch getName]]} {
        set branch [[[[$branch findITerm A] getNet] getFirstOutput] getInst]
      }
      set feed [[$branch findITerm A] getNet]
      set sum_x 0
      set sum_y 0
      foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $strip_buffer_master clkbuf_strip_$strip_count]
      set strip_net [odb::dbNet_create $block clknet_strip_$strip_count]
      $strip_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $strip_net
      foreach leaf $leaves {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $strip_net
      }
      $buffer setLocation [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
      $buffer setPlacementStatus PLACED
      set old_net [[$driver findITerm Y] getNet]
      if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
      }
      puts [format "cts: %d leaf buffers north of %s moved from %s to %s at (%.1f, %.1f) um" \
        [llength $leaves] [$inst getName] $driver_name [$buffer getName] \
        [expr {double($sum_x) / [llength $leaves] / $dbu}] [expr {double($sum_y) / [llength $leaves] / $dbu}]]
      incr strip_count
    }
  }
}

# Feed far leaf buffers from a new buffer among them
# The tree's last level joins each branch to its leaf buffers by one net.
# Around bank 0 that net ran from a repeater at the north strip's east end
# along the strip and down the west strip, 142 um to the farthest leaf, and
# the store-probe port registers there were clocked 75 ps after the
# registers' mean in route-51, where port registers may be 62.5 ps off.
# Leaf buffers more than 1.5 cluster diameters from their driver are
# grouped, each group within one diameter, and each group is fed from a new
# buffer at its centre. The new buffer shares the input of the branch buffer
# above the driver, since the repeaters between them carry the detour.
if {!$is_partition} {
  set far_limit [expr {1.5 * $clock_cluster_diameter * $dbu}]
  set far_leaves {}
  foreach net [tree_nets [$block findNet clk_regs]] {
    set leaf [$net getFirstOutput]
    if {$leaf eq "NULL" || ![clocks_registers $net]} {
      continue
    }
    set leaf [$leaf getInst]
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver [$driver getInst]
    lassign [$leaf getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
      continue
    }
    set branch $driver
    while {[string match wire* [$branch getName]] || [string match max_length* [$branch getName]]} {
      set branch [[[[$branch findITerm A] getNet] getFirstOutput] getInst]
    }
    dict lappend far_leaves [[[$branch findITerm A] getNet] getName] [list $leaf $x $y $driver]
  }
  set far_count 0
  dict for {feed_name entries} $far_leaves {
    set feed [$block findNet $feed_name]
    while {[llength $entries] > 0} {
      lassign [lindex $entries 0] - seed_x seed_y
      set group {}
      set rest {}
      foreach entry $entries {
        lassign $entry leaf x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $clock_cluster_diameter * $dbu} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set entries $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set buffer [odb::dbInst_create $block $strip_buffer_master clkbuf_far_$far_count]
      set far_net [odb::dbNet_create $block clknet_far_$far_count]
      $far_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $far_net
      set old_drivers {}
      foreach entry $group {
        set input [[lindex $entry 0] findITerm A]
        $input disconnect
        $input connect $far_net
        lappend old_drivers [lindex $entry 3]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      puts [format "cts: %d far leaf buffers moved to %s at (%.1f, %.1f) um, fed from %s" [llength $group] \
        [$buffer getName] [expr {double($sum_x) / [llength $group] / $dbu}] \
        [expr {double($sum_y) / [llength $group] / $dbu}] $feed_name]
      foreach driver [lsort -unique $old_drivers] {
        remove_idle_buffers [[$driver findITerm Y] getNet]
      }
      incr far_count
    }
  }
}

# Move stray sinks to the nearest leaf buffer of their clock
# Global placement left the TAP's controller in the west strip beside bank 0
# and its fail-record register beside the BIST controller, and the tree
# builder put two controller sinks on a leaf among the fail-record flops,
# 126 um from its buffer. Their tck pins then broke the clock slew limit
# (runs route-48d and eco-48d). A sink more than twice the cluster diameter
# from its leaf buffer is moved to the nearest leaf buffer of the same clock.
set stray_limit [expr {2 * $clock_cluster_diameter * $dbu}]
foreach port [$block getBTerms] {
  set root [$port getNet]
  if {$root eq "NULL" || [$root getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves $net
    }
  }
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [string match BUF* [$master getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $stray_limit} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other $leaves {
        lassign [[[$other getFirstOutput] getInst] getLocation] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance && [clocks_registers $other]} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "cts: %s/%s moved from %s, %.1f um away, to %s, %.1f um away" [$inst getName] \
        [[$iterm getMTerm] getName] [$net getName] [expr {double($distance) / $dbu}] [$best getName] \
        [expr {double($best_distance) / $dbu}]]
    }
  }
}

# Split far sinks off a leaf onto a buffer of their own
# In route-49c a leaf behind the clock gate of an event counter reached its
# flops 55 to 73 um from its buffer, and their clock pins took 64.5 ps at TT
# against the 60 ps limit. The step above leaves such leaves alone, because a
# sink behind a clock gate may take no other leaf. Sinks farther than the
# cluster diameter from their leaf buffer move to a new buffer among them,
# which shares the leaf buffer's input, one buffer for each group of far sinks
# within half the cluster diameter.
set split_master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
set split_limit [expr {$clock_cluster_diameter * $dbu}]
set split_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    }
  }
  set splits_before $split_count
  foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [string match BUF* [$master getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $split_limit} {
        lappend far [list $iterm $x $y]
      }
    }
    if {$feed eq "NULL"} {
      continue
    }

    # Group the far sinks, each group within half the diameter of its first sink
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $split_limit / 2} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set buffer [odb::dbInst_create $block $split_master clkbuf_split_$split_count]
      set split_net [odb::dbNet_create $block clknet_split_$split_count]
      $split_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $split_net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $split_net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      puts [format "cts: %d sinks of %s moved to %s at (%.1f, %.1f) um" [llength $group] [$net getName] \
        [$buffer getName] [expr {double($sum_x) / [llength $group] / $dbu}] \
        [expr {double($sum_y) / [llength $group] / $dbu}]]
      incr split_count
    }
  }
  if {$split_count == $splits_before} {
    break
  }
}

# Buffer the long feeds that the split buffers take at the top
# A split buffer shares the input of its leaf's buffer, and the tree builder
# repaired its long clock wires before the splits. In trial preview-60e, on
# route-57's tree, clkbuf_split_23 took one tck sink at the east edge and was
# fed by clknet_1_1_0_tck from (140.3, 158.0) um, about 220 um away, and
# sign-off read 0.426 ns at its input and 0.382 ns at a repair buffer on the
# same net, against the limit of 0.32 ns. The long clock wires are repaired
# again after the splits, at the top alone.
if {!$is_partition && $split_count > 0} {
  repair_clock_nets
}

# Mean clock arrival at the registers behind a clock gate
proc gated_arrival {gate} {
  set sum 0.0
  set count 0
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Feed each clock gate from the register tree at the registers' time
# The tree builder puts clock gates on the macro tree. At the top that tree
# carries the partitions' clock pins, whose own trees add about 200 ps, and
# its leaves ran up to 230 ps ahead of the register tree. In route-51 the
# gate of event counter 9 sat on such a leaf, so its registers were clocked
# 118 ps before the event registers that feed them, and the counter's
# increment missed setup by 6.8 ps. Each such gate is fed from a new buffer,
# whose input joins the register tree where the arrival brings the gated
# registers nearest the registers' mean. In the partition the macro tree
# holds only clock gates, and the tree builder balances it with the
# registers (34.7 ps skew over all 3,246 registers in route-51).
if {!$is_partition} {
  set gate_buffer_delay 50
  set gate_lag 30
  set gate_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] - - clock_means
  set register_mean [expr {[dict get $clock_means slow] * 1e12}]
  set register_nets [tree_nets [$block findNet clk_regs]]
  set gate_count 0
  set gate_feeds {}
  set moved_gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set gate_input [$inst findITerm CLK]
    set gate_output [$inst findITerm GCLK]
    if {$gate_input eq "NULL" || $gate_output eq "NULL" || [$gate_output getNet] eq "NULL"} {
      continue
    }
    set old_net [$gate_input getNet]
    if {$old_net eq "NULL" || [lsearch -exact $register_nets $old_net] >= 0} {
      continue
    }

    set gated_mean [gated_arrival $inst]
    if {$gated_mean eq ""} {
      continue
    }
    set gate_arrival [get_property [get_pins [$gate_input getName]] arrival_max_rise]

    # Pick the register tree pin nearest in time and place
    # Each micron of stub is weighed as half a picosecond. The new buffer
    # and its wire to the gate took 52 ps at SS in the first trial. The
    # counters capture from the main tree's registers and launch only into
    # themselves and the register port's clock crossing, so the gated
    # registers are aimed gate_lag after the mean: a late counter costs hold
    # buffers, an early one setup. The placement estimate put counter 9's
    # long gated tree 47 ps slower than route-51's extraction did.
    set wanted [expr {$gate_arrival + $register_mean + $gate_lag - $gated_mean - $gate_buffer_delay}]
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    set best_cost 0
    foreach net $register_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        set cost [expr {abs($arrival - $wanted) + 0.5 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $net $x $y $arrival $distance]
          set best_cost $cost
        }
      }
    }
    lassign $best feed feed_x feed_y feed_arrival feed_distance
    dict lappend gate_feeds [$feed getName] [list $inst $gate_x $gate_y $feed_x $feed_y]
    puts [format "cts: %s registers at %.1f ps against %.1f ps, gate on %s at %.1f ps to join %s at %.1f ps, %.1f um away" \
      [$inst getName] $gated_mean $register_mean [$old_net getName] $gate_arrival [$feed getName] \
      $feed_arrival $feed_distance]
  }

  # Give the gates that join one net within a cluster diameter one buffer
  dict for {feed_name entries} $gate_feeds {
    set feed [$block findNet $feed_name]
    while {[llength $entries] > 0} {
      lassign [lindex $entries 0] - seed_x seed_y
      set group {}
      set rest {}
      foreach entry $entries {
        lassign $entry inst x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $clock_cluster_diameter * $dbu} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set entries $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry - x y feed_x feed_y
        incr sum_x [expr {$x + $feed_x}]
        incr sum_y [expr {$y + $feed_y}]
      }
      set buffer [odb::dbInst_create $block $gate_buffer_master clkbuf_gate_$gate_count]
      set gate_net [odb::dbNet_create $block clknet_gate_$gate_count]
      $gate_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $gate_net
      foreach entry $group {
        set inst [lindex $entry 0]
        set gate_input [$inst findITerm CLK]
        set old_net [$gate_input getNet]
        $gate_input disconnect
        $gate_input connect $gate_net
        remove_idle_buffers $old_net
        lappend moved_gates $inst
      }
      $buffer setLocation [expr {$sum_x / (2 * [llength $group])}] [expr {$sum_y / (2 * [llength $group])}]
      $buffer setPlacementStatus PLACED
      puts "cts: [llength $group] clock gates on [$buffer getName], fed from $feed_name"
      incr gate_count
    }
  }

  # Report the gated registers' arrival after the moves
  estimate_parasitics -placement
  foreach inst $moved_gates {
    puts [format "cts: %s registers now at %.1f ps" [$inst getName] [gated_arrival $inst]]
  }
}

# Drive each SRAM clock pin from a buffer beside the nearest register leaf
# The buffer takes its input from the leaf buffer's own input, so the SRAM is
# clocked at the leaf registers' time. A 25 fF SRAM clock pin on the leaf net
# itself would slow the clock edge at every register of that leaf.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $sram_clocks {
  lassign $entry inst pin net_name
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [tree_nets [$block findNet $net_name]] {
    if {![clocks_registers $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf found for [$inst getName]/$pin on $net_name"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "cts: leaf buffer [$leaf_buffer getName] has no input net"
  }
  set name [string map {. _ [ _ ] _} "[$inst getName]_$pin"]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
  set sram_net [odb::dbNet_create $block clknet_sram_$name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: [$inst getName]/$pin on [$buffer getName], beside leaf [$leaf_buffer getName] %.1f um away" \
    [expr {double($best_distance) / $dbu}]]
}
# Drive each partition's clock pin from a buffer beside it
# The partition's views were written for a 40 ps edge at this pin and have no
# slew index. The tree's leaves reached three of the four pins over long wires
# (250 ps at SS in route-49c), which left bank 3's candidate registers 31 ps
# later in flat timing than in its views. The buffer takes the pin's own net,
# so the partition keeps the tree's arrival plus one buffer.
if {!$is_partition} {
  set pin_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
  set pin_buffer_width [$pin_buffer_master getWidth]
  set pin_buffer_height [$pin_buffer_master getHeight]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/clk is not connected"
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$inst getBBox]
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + $dbu}]
    } else {
      set y [expr {[$box yMin] - $dbu - $pin_buffer_height}]
    }
    set buffer [odb::dbInst_create $block $pin_buffer_master clkbuf_pin_[$inst getName]]
    set pin_net [odb::dbNet_create $block clknet_pin_[$inst getName]]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $iterm disconnect
    $iterm connect $pin_net
    $buffer setLocation [expr {$pin_x - $pin_buffer_width / 2}] $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: [$inst getName]/clk on [$buffer getName] at (%.1f, %.1f) um, fed from [$net getName]" \
      [expr {double($pin_x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
global_connect
detailed_placement

# Time the built tree
# The constraints are read again, so that port delays follow the tree's
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
release_scan_inputs
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/cts_clock.rpt
report_clock_latency -include_internal_latency -digits 1 >> $build/cts_clock.rpt
report_clock_arrivals cts_before_repair
report_stage_timing cts_before_repair $timing_corners

# Repair setup, then hold at every corner, and legalize
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
puts "cts: repair and legalization done in [expr {[clock seconds] - $started}] s"

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew -digits 1 >> $build/cts_clock.rpt
report_clock_latency -include_internal_latency -digits 1 >> $build/cts_clock.rpt
report_clock_arrivals cts
report_stage_timing cts $timing_corners
report_design_area
write_db $build/cts.odb
puts "cts: wrote $build/cts.odb in [expr {[clock seconds] - $started}] s"
