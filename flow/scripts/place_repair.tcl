# setup repair at placement
# the tree stage repairs again with the clocks propagated; this pass gives the placed figures
# with the path sizing that timing-driven placement leaves undone
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] report_placed.tcl]
