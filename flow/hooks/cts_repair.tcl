# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(OFDR_SDC)
estimate_parasitics -placement
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
