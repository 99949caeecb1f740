# Top clock tree settings
# The clock tree and later stages read the top's settings and these on top,
# so that a change here redoes the tree and not the placement.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The kit's fanout limit of 8 binds the leaves too. pre_cts.tcl runs the
# trunk from core_clk up the column to a hub in the middle of the spine,
# branches from there to the four lanes' clock pins, and hangs the top's
# registers and clock gates on a chain of pad buffers and the memories on a
# shorter one. The tree builder then builds only the trees below the chains,
# the hclk tree and the gated nets. post_cts.tcl sets the chains' lengths so
# that the top's registers meet the lanes' registers and the memories lead
# them by CLOCK_MEMORY_EARLY_NS, then reads the SDC against the built tree
# and repairs in place of the stock repair. The starting lengths are those
# that a trial of run T9 settled on: 2 stages of about 0.23 ns and 7 of about
# 0.14 ns at the slow corner.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CLOCK_PAD_STAGES = 2
export CLOCK_MEMORY_PAD_STAGES = 7
export CLOCK_MEMORY_EARLY_NS = 0.8
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
