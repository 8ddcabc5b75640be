# the project's constraints, read again on the stitched netlist
# their scan exceptions hold only once the chains exist, and the flow's own copy was written
# before the stitch
read_sdc $::env(SBC_SDC)
