# Lane ECO round

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read the routed lane
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Take plain names for the parasitics
# The tree builder escaped the slashes in the names of the gated clocks'
# buffers and nets, while sign-off's parasitics name them plainly. Rename them
# for the reading and give the escaped names back before the database is
# written, or those nets are timed without wires.
set escaped {}
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regsub -all {\\/} $name / plain]} {
    $object rename $plain
    lappend escaped $object $name
  }
}
puts "eco: [expr {[llength $escaped] / 2}] names taken plain"

# Read sign-off's parasitics of the routed lane
foreach corner $::env(CORNERS) {
  set spef [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
}
sta::set_path_divider /

# Report the open items and slack before the round
set din_pin {banks/bank[1].macro/macro/A_DIN[38]}
set flop {banks/captured[79]$_DFF_P_}
puts "eco: before the round, with sign-off's parasitics"
foreach corner $::env(CORNERS) {
  puts "eco: corner $corner"
  report_slews -scenes $corner -digits 4 [get_pins $din_pin]
  report_slews -scenes $corner -digits 4 [get_pins $flop/CLK]
  report_net -scene $corner -digits 4 [get_full_name [get_nets -of_objects [get_pins $flop/Q]]]
  foreach side {max min} {
    report_checks -scenes $corner -path_delay $side -format end -group_path_count 1 -digits 4
  }
}

# Remove the fill cells and open the incremental global route
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Move the hold buffer of A_DIN[38] to the pin
# hold16886 sat 340 um east of the pin and drove the whole channel wire with
# a delay cell's weak output. Placed by the pin, it drives a short stub, and
# place15766 (sg13g2_buf_8), which already runs its net past the pin to
# captured[83], drives the channel.
set hold [sta::sta_to_db_inst [get_cells {banks/bank[1].macro/hold16886}]]
set din [sta::sta_to_db_pin [get_pins $din_pin]]
set din_box [$din getBBox]
set din_x [expr {([$din_box xMin] + [$din_box xMax]) / 2 - [[$hold getMaster] getWidth] / 2}]
puts "eco: hold16886 from [$hold getLocation] to the pin at $din_x [$din_box yMin]"
$hold setLocation $din_x [$din_box yMin]
set touched [list [$din getNet] [[$hold findITerm A] getNet]]

# Hang captured[79] on leaf 23
# The flop was the only register on branch net clknet_6_23_0_clk_regs, whose
# buffer stands south of bank 1, so its clock crossed the bank. Leaf 23, 34 um
# away and a child of the same branch, drives 6 of the 8 sinks allowed.
set clock_pin [sta::sta_to_db_pin [get_pins $flop/CLK]]
set leaf [$block findNet clknet_leaf_23_clk_regs]
lappend touched [$clock_pin getNet] $leaf
$clock_pin disconnect
$clock_pin connect $leaf

# Legalise the moved cell alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $hold && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: hold16886 placed at [$hold getLocation]"

# Reroute the touched nets
foreach net $touched {
  puts "eco: rerouting [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Give back the escaped names
foreach {object name} $escaped {
  $object rename $name
}

# Write the database for the final stage
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote [file tail $::env(RESULTS_DIR)]/6_1_fill.odb"
