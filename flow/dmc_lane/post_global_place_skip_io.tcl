# Lane hook after global placement without pins

source $::env(COMMON_FLOW)/scan_stitch.tcl
