# the top's routed repair, then the egress patch on release 1.3's netlist
source [file join [file dirname [info script]] route_eco.tcl]
source [file join [file dirname [info script]] eco_egress_hold.tcl]
