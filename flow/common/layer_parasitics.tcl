# Stage parasitics and derates

# Restore the derates
# The flow reads each stage's SDC copy, and OpenSTA's write_sdc leaves the
# level's set_timing_derate lines out of it, so every stage after the
# floorplan would time and repair without the 5% derates.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Set the wire RC of each corner
# The platform's single set gives TopMetal1 and TopMetal2 no resistance or
# capacitance, and left the flow's estimate 1 ns optimistic on the top's
# longest paths against sign-off's extraction (run T8).
source $::env(COMMON_FLOW)/layer_rc.tcl
