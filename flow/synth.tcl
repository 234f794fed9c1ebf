# Synthesis at the slow corner

yosys -import

set design $::env(DESIGN)
set build $::env(LEVEL_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $build

# Collect slow-corner Liberty, low Vt first
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set cell_libs {}
foreach tag $vt_tags name $vt_names {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeram7_256x32.lib]

# Keep scan twins, clock gates and slow fractional sizes out of mapping
# DFFHQx4 has no scan twin, so every flop must land on DFFHQN to be swapped later.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL, keeping hardened partitions as black boxes
set frontend_args {}
foreach partition $::env(PARTITIONS) {
  if {$partition ne $design} {
    lappend frontend_args --blackboxed-module $partition
  }
}
puts "synth: reading [llength $::env(RTL_FILES)] files for $design"
read_slang --top $design {*}$frontend_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Elaborate and optimize without ABC
synth -top $design -flatten -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map flops to the low Vt library
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay over all three Vt
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args \
  -script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report and write the netlist
tee -o $build/synth_stat.txt stat {*}$liberty_args -liberty $lib_dir/fakeregfile_32x46.lib -liberty $lib_dir/fakeram7_256x32.lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
puts "synth: wrote $build/synth.v"
