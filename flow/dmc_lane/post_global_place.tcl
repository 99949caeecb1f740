# Lane hook after global placement

# Supplies of the port buffers
global_connect

# Free the memory read captures for legalization
source $::env(COMMON_FLOW)/capture_place.tcl
capture_place_release

# Share the tie cells among nearby pins
source $::env(COMMON_FLOW)/tie_share.tcl

source $::env(COMMON_FLOW)/placement_check.tcl
