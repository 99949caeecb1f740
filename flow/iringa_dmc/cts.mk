# Top clock tree settings
# The clock tree and later stages read the top's settings and these on top,
# so that a change here redoes the tree and not the placement.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The kit's fanout limit of 8 binds the leaves too. The lanes enter the tree
# as macro sinks whose views give their own insertion delay, which the tree
# builder subtracts, so that each lane port is clocked early by that delay.
# The memories are kept off that macro tree and hung on the register tree
# afterwards. The stock repair after the tree is replaced by the common hook,
# which reads the SDC against the built tree first.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
