# Timing repair after the clock tree, against port budgets measured on it

# Port budgets
# The budgets count from the mean clock arrival at the registers, which
# exists only now. Reading the constraints again gives each port delay its
# reference pin on the built tree.
set ::clock_tree_built 1
read_sdc $::env(LANDFALL_SDC)
estimate_parasitics -placement

# Setup and hold repair at both corners, then legal placement again
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
