# Lane hook after global placement without pins

# Hold the memory read captures at their pins
source $::env(COMMON_FLOW)/capture_place.tcl
capture_place_hold

source $::env(COMMON_FLOW)/scan_stitch.tcl
