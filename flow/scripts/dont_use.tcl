# the floorplan's timing repair runs before the flow bars any cell
set_dont_use $::env(DONT_USE_CELLS)
