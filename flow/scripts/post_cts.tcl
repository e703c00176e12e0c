# Timing repair after the clock tree

# Read the constraints again now that the tree is built, so that the port budgets count from
# the mean clock arrival at the registers. The flow's SDC_FILE is unset by this stage.
set ::clock_tree_built 1
read_sdc $::env(NRC_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
