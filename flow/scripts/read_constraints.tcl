# the project's constraints, read again on the stitched netlist
# their scan exceptions hold only once the chains exist, and the flow's own copy was written
# before the stitch
read_sdc $::env(SBC_SDC)

# shift mode joins once the tree is built, see the merged constraints
if {[info exists ::clock_tree_built] && $::clock_tree_built && [info exists ::env(SBC_MERGED_SDC)]} {
  read_sdc $::env(SBC_MERGED_SDC)
}
