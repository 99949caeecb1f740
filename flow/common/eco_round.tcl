# ECO round on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read the routed level against the project's constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(COMMON_FLOW)/layer_parasitics.tcl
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

# Read sign-off's parasitics of the start database
foreach corner $::env(CORNERS) {
  set spef [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
}
sta::set_path_divider /

proc eco_report {title} {
  puts "eco: $title"
  foreach corner $::env(CORNERS) {
    puts "eco: corner $corner"
    report_checks -scenes $corner -path_delay max -format end -group_path_count 3 -digits 3
    report_checks -scenes $corner -path_delay min -format end -group_path_count 3 -digits 3
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators -digits 3
}
eco_report "before the round, with sign-off's parasitics"

# Pins, places and masters of every net before the edits
# A resized cell's pins stand elsewhere, so its nets are routed again even
# where it keeps its place.
proc eco_net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend items [$bterm getName]
  }
  return [lsort $items]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_nets [$net getName] [eco_net_signature $net]
  }
  set ::eco_insts [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_insts [$inst getName] [[$inst getMaster] getName]
  }
}

# Legalize the new and resized cells alone
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_insts $name] && [dict get $::eco_insts $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route every net whose pins changed or moved, globally and then in detail
proc eco_route {extra_nets} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::eco_nets $name] && [dict get $::eco_nets $name] eq [eco_net_signature $net]
        && $name ni $extra_nets} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

proc eco_open_route {} {
  remove_fillers
  source $::env(ECO_ROUTE_SETUP_TCL)
  global_route -start_incremental
}

# Collect the nets of the start database's last routing violations
set violating {}
if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
  set report [open $::env(ECO_DRC_REPORT)]
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend violating $name
      }
    }
  }
  close $report
}
set violating [lsort -unique $violating]
puts "eco: [llength $violating] nets in the last routing violations: $violating"

# Repair slew and capacitance, then setup and hold
# Ports that the level's flow holds by case analysis (ECO_HELD_PORTS) are
# freed for the slew repair, which skips a net under case analysis. Changed nets are timed without
# wires until the round's extraction, which is why the round judges nothing
# before it.
eco_snapshot
eco_open_route
if {[info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
  source $::env(ECO_EDITS_TCL)
}
set held {}
if {[info exists ::env(ECO_HELD_PORTS)] && $::env(ECO_HELD_PORTS) ne ""} {
  set held [get_ports $::env(ECO_HELD_PORTS)]
  unset_case_analysis $held
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
if {[llength $held]} {
  set_case_analysis 0 $held
}
if {$::env(ECO_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Diodes that the repairs took away from a block's or memory's pins
# A buffer put in front of a pin leaves its diode on the driver's side; see
# block_antennas.tcl. The round legalizes and routes the new diodes.
set ::block_antenna_eco 1
source $::env(COMMON_FLOW)/block_antennas.tcl
eco_legalize
eco_route $violating

# Repair antennas
# Each repair adds diodes and routes their nets again. The slew repair of
# the next round sees the diodes. The first repair also takes the nets
# within ECO_ANTENNA_MARGIN percent of a limit: check_antennas leaves out a
# cell's own Metal1, which the kit's rule on the GDS counts, and a clock
# gate's GATE net in the lane at 199.92 of 200 on Metal4 in check_antennas
# is at 201.1 on the GDS, 1.2 of it the cell's own Metal1 (run R11).
# repair_antennas -ratio_margin tightens only the partial ratios, and the
# kit's metal rules are cumulative ones, so for that repair the round lowers
# every layer's partial and cumulative ratio in the database by the margin,
# and puts the kit's ratios back before it routes.
set rounds 0
if {[info exists ::env(ECO_ANTENNA_MARGIN)] && $::env(ECO_ANTENNA_MARGIN) > 0} {
  set factor [expr {1.0 - $::env(ECO_ANTENNA_MARGIN) / 100.0}]
  set kit_ratios {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    lappend kit_ratios [list $rule [$rule getPAR] [$rule getCAR]]
    if {[$rule getPAR] > 0} { $rule setPAR [expr {[$rule getPAR] * $factor}] }
    if {[$rule getCAR] > 0} { $rule setCAR [expr {[$rule getCAR] * $factor}] }
  }
  puts "eco: antenna repair against ratios $::env(ECO_ANTENNA_MARGIN)% below the kit's"
  repair_antennas
  foreach saved $kit_ratios {
    lassign $saved rule par car
    if {$par > 0} { $rule setPAR $par }
    if {$car > 0} { $rule setCAR $car }
  }
  set metal4 [[[ord::get_db_tech] findLayer Metal4] getDefaultAntennaRule]
  puts "eco: the kit's ratios restored, Metal4 cumulative [$metal4 getCAR]"
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  incr rounds
}
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  incr rounds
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
puts "eco: wrote [file tail $::env(RESULTS_DIR)]/6_1_fill.odb; the round's extraction judges it"
