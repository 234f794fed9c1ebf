# Flow settings by stage

set design $::env(DESIGN)
set build $::env(LEVEL_DIR)
set build_root $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set partition lq_bank
set is_partition [expr {$design eq $partition}]

# Time the partition at the edges that the top gives its pins
set ::budget_edges $is_partition

set_thread_count $::env(THREADS)

# Views by corner
# The flow repairs setup at the slow corner and, from the clock tree on, hold
# at the fast corner as well. The SRAMs have only their typical view.
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set corner_tags {slow SS typical TT fast FF}
proc cell_libs {corner} {
  global lib_dir corner_tags
  set tag [dict get $corner_tags $corner]
  set libs {}
  foreach name {LVT RVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return $libs
}
set macro_lefs [list $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeram7_256x32.lef]
proc macro_libs {corner} {
  global lib_dir is_partition build_root partition
  set libs [list $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeram7_256x32.lib]
  if {!$is_partition} {
    lappend libs $build_root/$partition/${partition}_$corner.lib
  }
  return $libs
}
if {!$is_partition} {
  lappend macro_lefs $build_root/$partition/$partition.lef
}

# Cells kept out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set tap_cell TAPCELL_ASAP7_75t_L
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set lockup_cell DLLx1_ASAP7_75t_L

# Floorplan grid
# Every partition edge and offset is a multiple of 0.432 um, which is a whole
# number of placement sites (0.054) and of M4 and M5 tracks (0.048), so that
# the four copies and their pins fall on the top's tracks, mirrored or not.
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set floorplan_grid 0.432
set start_utilization 0.52
set utilization_tolerance 0.01

# Partition floorplan
set partition_pin_edge north
set partition_pin_layer M5
# The top routes east to west on M6 within this depth of the pin edge, so the
# partition's own signals must stay off that layer there when it is routed.
# At 20 um the top's global route overflowed where about 620 nets cross the
# notch line, and the partition's own routing used only 7% of M6.
set corridor_layer M6
set corridor_depth 40.0
set payload_macro fakeregfile_32x46
set macro_halo 2.16
set macro_pin_channel 4.32

# Partition pins along the pin edge, west to east
set partition_pin_groups {
  even_payload {dsp_even_rob_tag* dsp_even_pc*}
  dispatch     {dsp_even_valid dsp_odd_valid dsp_pair*}
  retire       {rt_count* flush_valid flush_entry* release_valid}
  load_write   {lw0_* lw1_* lw2_*}
  clock        {clk rst_n filter_enable}
  search       {pr0_* pr1_* sn_*}
  candidate    {cand_* filter_skip*}
  test         {scan_en scan_in* scan_out* bist_*}
  odd_payload  {dsp_odd_rob_tag* dsp_odd_pc*}
}

# Top floorplan
set channel_width 12.0
set ssit_macro fakeram7_256x32
set top_pin_plan {
  north {dsp_* rt_* vio_*}
  west  {lp0_* lp1_* lp2_* sp0_* sp1_*}
  south {sn_* clk rst_n}
  east  {reg_* scan_* test_mode tck tms tdi tdo trst_n}
}

# Routing layers
set min_routing_layer M2
if {$is_partition} {
  set max_routing_layer M6
} else {
  set max_routing_layer M7
}

# Scan chains
if {$is_partition} {
  set scan_chain_count 6
} else {
  set scan_chain_count 8
}
set scan_length_tolerance 0.03
set scan_exclude_patterns {u_tap.*}
set scan_synchronizer_patterns {*.first_stage*}

# Placement
# The top's logic fills about a sixth of its free area. A low target density
# spreads it over the logic region, where a dense cluster at the notch corner
# overflowed global route.
if {$is_partition} {
  set place_density 0.62
} else {
  set place_density 0.35
}

# Timing corners from the clock tree on
set timing_corners {slow fast}
# Setup is repaired 25 ps past zero, because a clock-gating check in the
# partition lost 18 ps between global route and extraction. Slew is repaired
# 10% inside the limit, because a 104-load net that met it at the slow corner
# reached 0.323 ns at the fast one.
set setup_margin 25
set hold_margin 10
set slew_margin 10
# Every cell's Liberty max_transition, which sign-off holds each pin to at SS
set liberty_max_slew 320
# The top's repair on global-route parasitics keeps more in reserve, so that
# its ECO stays small. Its broadcast nets to the four partitions reached
# 1.31 times their estimated slew once routed (0.418 ns for 0.319 ns), and
# its setup lost 11 ps more than the margin (run route-48c).
if {$is_partition} {
  set route_setup_margin $setup_margin
  set route_slew_margin $slew_margin
} else {
  set route_setup_margin 50
  set route_slew_margin 30
}

# Clock tree
# Clock wires are estimated on M5, where the trunks run. The platform's
# estimate of 51 ohm/um, against 19 on M5, would build the tree for far
# longer wires. LVT buffers match the flops' threshold.
set clock_estimate_layer M5
# The top's clock may also use M2 and M3, because in the channel its nets,
# held to M4 and above, took detours up to three times their length.
if {$is_partition} {
  set clock_routing_layers M4-M6
} else {
  set clock_routing_layers M2-M7
}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_pins {
  fakeregfile_32x46 {wclk rclk}
  fakeram7_256x32   {clk}
}

# Routing
# Both levels are repaired on global-route parasitics, and again on the
# extracted wires of their routed databases (flow/eco.tcl).
set repair_after_global_route 1
set repair_after_detailed_route 1

# The top keeps only a tenth of each layer in reserve. Its global route
# overflowed by about a thousand with a quarter, all of it at the notch
# corner, where every net to bank 3 and the east strip turns east.
if {$is_partition} {
  set routing_adjustment 0.25
} else {
  set routing_adjustment 0.10
}

# Fill and GDS
set filler_cells {}
set cell_gds {}
foreach tag {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set gds_empty_cells {fakeregfile_* fakeram7_*}

# Asynchronous inputs that the constraints bound with set_max_delay alone
set bounded_inputs {rst_n reg_rst_n}

# Read the views of this level at one corner or several
proc load_views {{corners slow}} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [concat [cell_libs $corners] [macro_libs $corners]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] [macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a checkpoint with constraints and wire parasitics
proc open_stage {odb {corners slow}} {
  global platform dont_use_cells
  load_views $corners
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_estimate_layer
  set_dont_use $dont_use_cells
  puts "flow: opened $odb with $::env(SDC_FILE) at $corners"
}

# Release the test inputs for timing repair
# The functional constraints hold scan_en, scan_in and test_mode by case analysis, which
# leaves the shift paths into every scan input and lockup latch unrepaired. scan_en is
# timed against the 10 ns shift clock, eight functional periods, which sign-off times in
# shift with no exception. The setup of the scan inputs and test_mode is left to sign-off's
# shift mode, where their 8 ns budgets belong, and their hold is repaired here.
proc release_scan_inputs {} {
  unset_case_analysis [get_ports -quiet {scan_en scan_in* test_mode}]
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
  set_false_path -setup -from [get_ports -quiet {scan_in* test_mode}]

  # Leave scan_en's paths into reg_clk's flops to sign-off
  # The functional crossing bound of 1.25 ns covers them here, which no shift input meets.
  # In shift both clocks come from the shift clock, and sign-off times them there.
  if {[llength [get_clocks -quiet reg_clk]] > 0} {
    set_false_path -from [get_ports scan_en] -to [all_registers -clock reg_clk]
  }
}

# Summarize setup and hold at each corner, and keep the worst paths
proc report_stage_timing {stage corners} {
  global build
  set channel [open $build/${stage}_timing.txt w]
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set worst 0.0
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
      }
      if {[llength $paths] == 0} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
        set worst [expr {$path eq "" ? 0.0 : [get_property $path slack]}]
      }
      set line [format "%s %s %s wns %.1f ps tns %.1f ps violations %d" \
        $stage $check $corner $worst $total [llength $paths]]
      puts $channel $line
      puts "timing: $line"
    }
  }
  close $channel
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
      -digits 1 > $build/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
      -digits 1 > $build/${stage}_hold_$corner.rpt
  }
}

# Record the spread of register clock arrivals and the macros' clock pins
# The latencies are those that sign-off measures port budgets from.
proc report_clock_arrivals {stage} {
  global build
  set channel [open $build/${stage}_clock_arrivals.txt w]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set line [format "%s %s %s registers %d insertion %.1f to %.1f ps mean %.1f skew %.1f ps" \
        $stage $clock $corner [llength $values] $low $high \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
      puts $channel $line
      puts "clock: $line"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      set line [format "%s %s arrival %.1f ps" $stage [get_full_name $pin] [get_property $pin arrival_max_rise]]
      puts $channel $line
    }
  }
  close $channel
}

# Area of a master in square microns
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Snap a length to a grid
proc snap {value grid {mode round}} {
  set steps [expr {double($value) / $grid}]
  switch $mode {
    floor {set steps [expr {floor($steps + 1e-6)}]}
    ceil {set steps [expr {ceil($steps - 1e-6)}]}
    default {set steps [expr {round($steps)}]}
  }
  return [format %.3f [expr {$steps * $grid}]]
}

# Pins whose names match any of the patterns, in bus order
proc pins_matching {patterns {taken {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $taken $name] >= 0} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
