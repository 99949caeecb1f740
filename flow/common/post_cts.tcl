# Timing repair after the clock tree

# Constraints against the built tree
# The port budgets count from the mean clock arrival, which exists only now;
# the stage's SDC copy also lacks the derates. SDC_FILE is gone by this stage,
# so the level names its SDC in TIMING_SDC.
set ::clock_tree_built 1
puts "Post-CTS: reading $::env(TIMING_SDC) against the built tree"
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Setup and hold repair, then legal places for the new cells
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
