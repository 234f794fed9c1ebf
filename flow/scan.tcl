# Scan insertion by database edits

# Net of a top-level port, created when the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an instance pin, created when the pin is open
set scan_net_count 0
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_net_count]"]
    $iterm connect $net
  }
  return $net
}

# Whether an instance is left out of the chains by name
proc scan_excluded {name} {
  foreach pattern $::scan_exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Swap plain flops for scan flops and join their scan enables
# OpenROAD's scan_replace crashes on ASAP7, so each flop is replaced here by
# a scan flop of the same name and stitched by location after global
# placement. SDFH has only QN, so every stage of a chain inverts.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  set excluded 0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::scan_flop_map $name]} {
      if {[$master isSequential]} {
        dict incr others $name
      }
      continue
    }
    if {[scan_excluded [$inst getName]]} {
      incr excluded
      continue
    }
    set scan_master [$db findMaster [dict get $::scan_flop_map $name]]
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "scan_swap_$swapped"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: swapped $swapped flops, excluded $excluded by name"
  dict for {name count} $others {
    puts "scan: left $count $name"
  }
}

# Centre of an instance in microns
proc inst_center {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order flops in strips of equal count, down the west half of each strip and
# up the east half, so that both ends of a chain stay near the north edge
proc order_in_strips {flops strips} {
  set located {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -real -index 1 $located]
  set total [llength $located]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $total / $strips}]
    set last [expr {($strip + 1) * $total / $strips - 1}]
    set members [lrange $located $first $last]
    set half [expr {[llength $members] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $members $half end]]
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Place a new cell beside another one
proc place_beside {inst neighbour} {
  set box [$neighbour getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Insert a lockup latch clocked by a clock port, placed beside a flop
proc lockup_latch {flop clock data_net name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::lockup_cell]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [port_net $clock]
  place_beside $latch $flop
  return $latch
}

# Whether a flop is a synchronizer's first stage
proc synchronizer_first_stage {name} {
  foreach pattern $::scan_synchronizer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Drive a scan output port from a net, removing its tie from the RTL
proc drive_scan_out {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }

    # Remove a buffer or tie that drove only this port
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
      foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }
  $bterm connect $net
}

# Stitch the scan flops into chains in placement order
proc scan_stitch {chain_count head_latch} {
  set block [ord::get_db_block]

  # Group scan flops by clock, the main clock first
  set domains {}
  set scan_masters [dict values $::scan_flop_map]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
  }
  set clocks [lsort [dict keys $domains]]
  if {[lsearch -exact $clocks clk] < 0} {
    error "scan: no scan flop is clocked by clk"
  }
  set clocks [concat clk [lsearch -all -inline -not -exact $clocks clk]]

  # Order clk over all strips and each other clock in one strip
  set main {}
  set others {}
  set domain_of {}
  foreach clock $clocks {
    set flops [dict get $domains $clock]
    if {$clock eq "clk"} {
      set main [order_in_strips $flops $chain_count]
    } else {
      set others [concat $others [order_in_strips $flops 1]]
    }
    foreach inst $flops {
      dict set domain_of [$inst getName] $clock
    }
    puts "scan: $clock has [llength $flops] flops"
  }

  # Share the other clocks' flops among the last chains
  # Each chain opens and closes on clk flops and takes the other clocks in
  # between, so that scan_out is timed against the clock it is budgeted to.
  set total [expr {[llength $main] + [llength $others]}]
  set remaining [llength $others]
  set shares [lrepeat $chain_count 0]
  for {set chain [expr {$chain_count - 1}]} {$chain >= 0 && $remaining > 0} {incr chain -1} {
    set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    set taken [expr {min($remaining, $length - 2)}]
    lset shares $chain $taken
    incr remaining -$taken
  }
  if {$remaining > 0} {
    error "scan: $remaining flops of other clocks do not fit between the clk flops"
  }

  # Cut the chains and stitch them
  set record {}
  set latches 0
  set main_next 0
  set other_next 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    set middle [lindex $shares $chain]
    set own [lrange $main $main_next [expr {$main_next + $length - $middle - 1}]]
    set members [concat \
      [lrange $own 0 end-1] \
      [lrange $others $other_next [expr {$other_next + $middle - 1}]] \
      [lrange $own end end]]
    incr main_next [expr {$length - $middle}]
    incr other_next $middle

    # Keep a synchronizer's first stage off the chain's output
    # A first stage that drives scan_out directly fails the crossing check,
    # so the last such flop trades places with the nearest ordinary flop of
    # the same clock before it.
    set last [lindex $members end]
    if {[synchronizer_first_stage [$last getName]]} {
      set clock [dict get $domain_of [$last getName]]
      set found -1
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $members $index]
        if {[dict get $domain_of [$candidate getName]] eq $clock &&
            ![synchronizer_first_stage [$candidate getName]]} {
          set found $index
          break
        }
      }
      if {$found < 0} {
        error "scan: chain $chain can only end on a synchronizer's first stage"
      }
      set moved [lindex $members $found]
      set members [concat [lreplace $members $found $found] [list $moved]]
      puts "scan: chain $chain ends on [$moved getName] instead of [$last getName]"
    }

    set net [port_net "scan_in\[$chain\]"]
    set cells {}

    # Open a partition chain with a lockup latch on the first flop's clock
    # At the head the latch passes data from the chain upstream during the
    # low phase and holds it through the rising edge. At the tail it would
    # launch scan_out at the falling edge, inside the 8 ns output budget.
    if {$head_latch} {
      set first [lindex $members 0]
      set latch [lockup_latch $first [dict get $domain_of [$first getName]] $net \
        "scan_lockup_${chain}_head"]
      set net [pin_net $latch Q]
      lappend cells [$latch getName]
      incr latches
    }

    set previous ""
    foreach inst $members {
      set clock [dict get $domain_of [$inst getName]]

      # Insert a lockup latch where the chain changes clock
      if {$previous ne "" && [dict get $domain_of [$previous getName]] ne $clock} {
        set latch [lockup_latch $previous [dict get $domain_of [$previous getName]] $net \
          "scan_lockup_${chain}_[llength $cells]"]
        set net [pin_net $latch Q]
        lappend cells [$latch getName]
        incr latches
      }
      [$inst findITerm SI] connect $net
      set net [pin_net $inst QN]
      lappend cells [$inst getName]
      set previous $inst
    }
    drive_scan_out "scan_out\[$chain\]" $net
    lappend record [list $chain [llength $members] $cells]
    puts "scan: chain $chain holds [llength $members] flops, $middle of other clocks"
  }
  puts "scan: $total flops in $chain_count chains with $latches lockup latches"
  return $record
}

# Write the chain order for the scan shift simulation
proc write_scan_chains {record file} {
  set channel [open $file w]
  puts $channel "# chain, flops, then cells from scan_in to scan_out (each flop inverts)"
  foreach entry $record {
    lassign $entry chain flops cells
    puts $channel "chain $chain $flops"
    foreach cell $cells {
      puts $channel "  $cell"
    }
  }
  close $channel
}
