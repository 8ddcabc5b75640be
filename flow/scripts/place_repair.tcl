# setup repair at placement
# the tree stage repairs again with the clocks propagated; this pass gives the placed figures
# with the path sizing that timing-driven placement leaves undone
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] report_placed.tcl]

# die edge strips
# the strips' fence ends with placement. later repairs put their buffers beside the pins that
# they pad, and held out of the strips, the hold buffers of the partitions' scan inputs were
# legalized into the spine, whose wires then crossed the partitions
set strips [[ord::get_db_block] findGroup edge_strips]
if {$strips ne "NULL"} {
  set region [$strips getRegion]
  odb::dbGroup_destroy $strips
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
  puts "edge strips: fence removed after placement"
}
