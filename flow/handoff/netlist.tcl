# Netlist with supply pins

source [file dirname [info script]]/../common.tcl
set handoff $::env(HANDOFF_DIR)
read_db $build/final.odb

# Leave out the fill, as the final netlist does
write_verilog -include_pwr_gnd -remove_cells $filler_cells $handoff/${design}_pg.v
puts "handoff: wrote $handoff/${design}_pg.v from $build/final.odb"
