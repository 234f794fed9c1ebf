# Route the marker nets again in a router session of its own
# Run by flow/route_repair.tcl, in the top's route and ECO stages, once the
# notch strips are taken away. The router reads the block's obstructions at its
# first call in a session and keeps them, so in the stage's own session it
# still sees the strips. This session reads the database that the stage wrote
# without them, moves the cells at the markers and frees the marker nets as
# flow/route_repair.tcl does, routes again, and writes what the stage reads
# back: the routed nets (a DEF with the NETS section alone), the cells moved,
# and the router's marker report.
#
# Environment, besides the flow's own: REPAIR_DB (database to read),
# REPAIR_REPORT (the stage's marker report), REPAIR_STAGE (route or eco),
# REPAIR_ROUTE_OPTIONS (the stage's detailed_route options).

source [file dirname [info script]]/common.tcl
read_db $::env(REPAIR_DB)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set repair_stage $::env(REPAIR_STAGE)
set route_options $::env(REPAIR_ROUTE_OPTIONS)
set started [clock seconds]
set channel [open $::env(REPAIR_REPORT)]
set report [read $channel]
close $channel
set markers [regexp -all -line {^\s*violation type} $report]

# Move, free and route, with the marker nets freed in the first round even
# where no cell moves
set repair_free_first 1
set repair_moves {}
source [file dirname [info script]]/route_repair.tcl

# Write the routed nets
set full $build/${repair_stage}_fresh_full.def
write_def $full
set channel [open $full]
set text [read $channel]
close $channel
file delete $full
# The NETS section is cut out by position: a regular expression over the
# whole DEF of the top did not end in minutes.
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS\n" $text $first]
if {$first < 0 || $last < 0} {
  error "$repair_stage: no NETS section in the DEF of the fresh session"
}
set nets [string range $text [expr {$first + 1}] [expr {$last + 8}]]
set head [string range $text 0 [expr {min($first, 10000)}]]
set header {}
foreach key {VERSION DIVIDERCHAR BUSBITCHARS DESIGN UNITS} {
  if {![regexp -line "^$key \[^\n\]*;\$" $head line]} {
    error "$repair_stage: no $key line in the DEF of the fresh session"
  }
  lappend header $line
}
set channel [open $build/${repair_stage}_fresh_nets.def w]
puts $channel "[join $header \n]\n$nets\nEND DESIGN"
close $channel

# Write the cells moved and the count of routed nets
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set channel [open $build/${repair_stage}_fresh_moves.txt w]
puts $channel "routed $routed"
foreach {name x y} $repair_moves {
  puts $channel "move $name $x $y"
}
close $channel
puts "$repair_stage: fresh session wrote [expr {[llength $repair_moves] / 3}] cell moves and $routed routed nets, $markers violations left"
