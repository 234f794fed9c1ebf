# Abstract of one level

source [file dirname [info script]]/../common.tcl
set handoff $::env(HANDOFF_DIR)
read_db $build/final.odb

# Write OpenROAD's abstract for its pins
# Its obstructions are drawn over the bounding box, notch included, so
# lef_outline.py replaces them with the outline.
file mkdir $handoff/work
write_abstract_lef -bloat_occupied_layers $handoff/work/${design}_raw.lef
puts "handoff: wrote $handoff/work/${design}_raw.lef from $build/final.odb"
