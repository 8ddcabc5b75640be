source [file join [file dirname [info script]] global_route_layers.tcl]

# clock layers
# the trunk and the upper levels of the trees stay on M4 to M7. on the lower layers the trunk's
# 70 um steps took 30 to 40 ps of wire and up to 141 ps of slew in release-2, and its west taps
# came 85 ps after the east ones
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# the nets at the registers too, so that the wires match the clock-tree stage's estimate on M5.
# left to the lower layers, the egress unit's gated trees routed 80 ps later than estimated
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets [$net getName]
  }
}
set_net_routing -layers M4-$::env(MAX_ROUTING_LAYER) [get_nets $clock_nets]
puts "clock layers: [llength $clock_nets] clock nets on M4 to $::env(MAX_ROUTING_LAYER)"
