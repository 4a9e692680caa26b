# Timing repair after the clock tree

# read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(DDM_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
