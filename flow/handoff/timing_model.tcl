# Timing model of one corner

source [file dirname [info script]]/../common.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)

# Read the routed database at this corner alone, with its extracted wires
# Each corner takes a session of its own, because with several corners loaded
# the fast model gets the slow corner's delays.
load_views $corner
read_db $build/final.odb
read_spef $build/final.spef

# Read the functional constraints without input drivers
# write_timing_model would count a driver's delay into every arc.
set ::writing_timing_model 1
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc $::env(SDC_FILE)

write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
puts "handoff: wrote $handoff/${design}_$corner.lib from $build/final.odb and final.spef"
