# Top ECO round

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read the routed top against the project's constraints
# The flow's SDC copies have lost the derates, so the round reads the level's
# own file, as the hook after the clock tree does.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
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

# Read sign-off's parasitics of the routed top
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
  report_check_types -max_slew -violators -digits 3
}
eco_report "before the round, with sign-off's parasitics"

# Pins and places of every net before the edits
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend items [$bterm getName]
  }
  return [lsort $items]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

# Collect the nets of the route stage's last violations
# In run T8 they were top wires on TopMetal1 over the lanes, which ran into
# the supply vias that join the top's TopMetal2 to the lanes' TopMetal1 pins.
# Their wires are taken up and routed again with TopMetal1 over the lanes
# closed to the global router as well.
set violating {}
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
set violating [lsort -unique $violating]
puts "eco: [llength $violating] nets in the route stage's last violations: $violating"

# Remove the fill cells and open the incremental global route
# Layer settings as in the global-route hook, with the lanes' Metal2 and
# Metal3 closed beyond their port strip, and TopMetal1 over the lanes closed
# as well for the nets that this round routes.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
set_global_routing_layer_adjustment TopMetal1 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(TOP_FLOW)/close_lanes.tcl
close_lanes {Metal2 Metal3 TopMetal1} 10
global_route -start_incremental

# Hang registers that sit on a branch net on the nearest leaf
# The tree builder left a few registers on nets that also drive the next
# level's buffers and run across the core, where their clock slew broke the
# 150 ps limit (u_residual_buffer/lane_rsd_valid[0], 225 ps typical, run T6).
# Each moves to the nearest leaf net of the same tree with room under the
# kit's fanout limit of 8, if one is within 150 um.
proc eco_is_clock_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr sinks }
  }
  lappend leaves [list $net $driver $sinks]
}
set moved_sinks 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![eco_is_clock_buffer [$driver getInst]]} continue
  if {[string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  set branch 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[eco_is_clock_buffer $inst]} {
      set branch 1
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {!$branch} continue
  regexp {_([a-z_]+)$} [$net getName] -> tree
  foreach pin $registers {
    lassign [$pin getAvgXY] found px py
    set best -1
    set best_distance 1e12
    set index -1
    foreach leaf $leaves {
      incr index
      lassign $leaf leaf_net leaf_driver sinks
      if {$sinks >= 8 || ![string match *_$tree [$leaf_net getName]]} continue
      lassign [[$leaf_driver getInst] getLocation] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0 || $best_distance > [ord::microns_to_dbu 150]} continue
    lassign [lindex $leaves $best] leaf_net leaf_driver sinks
    puts "eco: [[$pin getInst] getName] from branch [$net getName] to [$leaf_net getName],\
      [format %.0f [ord::dbu_to_microns $best_distance]] um away"
    $pin disconnect
    $pin connect $leaf_net
    lset leaves $best 2 [expr {$sinks + 1}]
    incr moved_sinks
  }
}
puts "eco: $moved_sinks registers moved from branch nets to leaves"

# Repair slew, then setup and hold
# Nets that keep their wires keep sign-off's parasitics. Changed nets have
# none until they are routed, so the repair reads them as short.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalise the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [[$inst getMaster] getName]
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

# Reroute every net whose pins changed or moved, and the violating nets
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]
      && $name ni $violating} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
# The wires that stay over the lanes' TopMetal1 count against its closed
# capacity, so the router must be allowed the overflow.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set rounds 0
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

# Slack after the round, with placement parasitics on the rerouted nets
estimate_parasitics -global_routing
eco_report "after the round, an estimate on the rerouted nets"

# Give back the escaped names
foreach {object name} $escaped {
  $object rename $name
}

# Write the database for the final stage
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote [file tail $::env(RESULTS_DIR)]/6_1_fill.odb"
