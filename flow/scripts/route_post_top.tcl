# not part of the build. the flow of commit cfc60c9 (release 1.4), which laid the top out from
# release 1.3's netlist, ran it as POST_DETAIL_ROUTE_TCL with SBC_ECO_FLOP = DFFHQNx1_ASAP7_75t_R
# and SBC_ECO_INVERTER = INVx1_ASAP7_75t_R. the top is now laid out from the netlist of its RTL
# the top's routed repair, then the egress patch on release 1.3's netlist
source [file join [file dirname [info script]] route_eco.tcl]
source [file join [file dirname [info script]] eco_egress_hold.tcl]
