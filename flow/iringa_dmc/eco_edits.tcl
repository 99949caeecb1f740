# Edits of the top's ECO rounds
# The common edits (sizing, then setup and hold), then buffers on the nets
# that sizing left over a limit on sign-off's wires.
source [file join [file dirname [info script]] ../common/eco_edits.tcl]
source [file join [file dirname [info script]] ../common/eco_wire_buffers.tcl]
