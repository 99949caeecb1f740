# Top clock tree settings
# The clock tree and later stages read the top's settings and these on top,
# so that a change here redoes the tree and not the placement.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The kit's fanout limit of 8 binds the leaves too. pre_cts.tcl runs the
# trunk from core_clk up the column to a hub in the middle of the spine,
# branches from there to the four lanes' clock pins, and hangs the top's
# registers and clock gates of each region (the column north and south of
# the spine, the spine west and east of the column) on chains of pad
# buffers, one for its registers and one for its clock gates, after a
# common chain of CLOCK_PAD_STAGES, and the memories on a chain of their
# own. The tree builder then builds only the trees below the chains, the
# hclk tree and the gated nets. post_cts.tcl buffers clock nets longer than
# CLOCK_MAX_WIRE_LENGTH, sets the chains' lengths so that each chain's
# registers meet the lanes' registers and the memories lead them by
# CLOCK_MEMORY_EARLY_NS, then reads the SDC against the built tree and
# repairs in place of the stock repair. The starting lengths are near
# those that a trial on run T10's placement settled on, with stages of about
# 0.16 ns at the slow corner: 5 to 9 region stages for the registers and 1
# to 7 for the gates after 5 common ones, and 7 for the memories. The common
# chain has one stage fewer, because the west spine's gates, with most of
# the top's registers behind them, needed less than one region stage.
export CTS_CLUSTER_SIZE = 8
# The tree builder puts a buffer every CTS_BUF_DISTANCE along its branches.
# At 100 um a gated net across the spine got 11 levels of sg13g2_buf_16
# with about 50 fF each, 0.11 ns a level at the slow corner (run T10); the
# trunk's sg13g2_buf_16 drive 350 um at about 50 ps of slew.
export CTS_BUF_DISTANCE = 300
export CLOCK_MAX_WIRE_LENGTH = 600
export CLOCK_PAD_STAGES = 4
export CLOCK_REGION_STAGES = 7
export CLOCK_GATE_REGION_STAGES = 4
export CLOCK_MEMORY_PAD_STAGES = 7
export CLOCK_MEMORY_EARLY_NS = 0.8
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
