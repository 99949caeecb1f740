# Top floorplan hook

source $::env(COMMON_FLOW)/scan_replace.tcl
source $::env(COMMON_FLOW)/clock_gate_test_enable.tcl
