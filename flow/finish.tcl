# Fill, final views and GDS

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage $build/eco.odb $timing_corners
release_scan_inputs
set started [clock seconds]

# Fill every gap in the rows and join the fill to the supplies
# Plain fill only, because decap cells placed after routing can break
# spacing to the signal wires.
filler_placement $filler_cells
check_placement
global_connect

# Write the final database, netlist and DEF
write_db $build/final.odb
write_verilog -remove_cells $filler_cells $build/final.v
write_def $build/final.def
puts "finish: wrote $build/final.odb, final.v and final.def"

# Extract the routed wires and time both corners
# Read the parasitics back for each corner, and the constraints after them,
# so that port delays count from the extracted clock arrivals. With
# extract_parasitics alone, this report read slack 105 ps better than a
# session with the slow corner alone and the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/final.spef
}
read_sdc $::env(SDC_FILE)
release_scan_inputs
report_stage_timing final $timing_corners
report_clock_skew -digits 1 > $build/final_clock.rpt
report_clock_latency -include_internal_latency -digits 1 >> $build/final_clock.rpt
report_clock_arrivals final
report_design_area

# Stream the GDS with KLayout
set block_gds {}
if {!$is_partition} {
  lappend block_gds $build_root/$partition/final.gds
}
exec $::env(KLAYOUT) -zz -r [file dirname [info script]]/stream.py \
  -rd tech=$platform/KLayout/asap7.lyt \
  -rd def_file=$build/final.def \
  -rd gds_out=$build/final.gds \
  -rd top=$design \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
  -rd cell_gds=[join $cell_gds] \
  -rd block_gds=[join $block_gds] \
  -rd empty_allowed=[join $gds_empty_cells] >@ stdout 2>@ stderr
puts "finish: wrote $build/final.gds in [expr {[clock seconds] - $started}] s"
