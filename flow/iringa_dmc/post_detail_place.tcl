# Top hook after detailed placement

# Repair setup on the legal placement
# Port buffering and legalization cost about 0.5 ns of setup that the
# placer's own repair did not see.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement

# Supplies of the repair buffers
global_connect
