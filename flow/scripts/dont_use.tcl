# the floorplan's timing repair runs before the flow bars any cell
set_dont_use $::env(DONT_USE_CELLS)

# the router's own settings, which the database keeps for every later stage
source $::env(SBC_TOOL_TCL)
