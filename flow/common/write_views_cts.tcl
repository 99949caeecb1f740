# Block views after the clock tree

# Built tree
# The SDC then propagates the clock and counts the port budgets from the
# tree, so the models carry the block's insertion delay as clock latency.
set ::clock_tree_built 1
source [file join [file dirname [info script]] write_views.tcl]
