# Lane hook after global placement

# Supplies of the port buffers
global_connect

source $::env(COMMON_FLOW)/placement_check.tcl
