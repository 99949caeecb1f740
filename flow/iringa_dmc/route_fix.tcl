# Top route repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set tech [$block getTech]

# Collect the nets of the router's last violations
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 40 "No detailed route report $report."
}
set in [open $report]
set names {}
while {[gets $in line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
      lappend names $name
    }
  }
}
close $in
set names [lsort -unique $names]
puts "Route repair: [llength $names] nets in the router's last violations"

# Reroute the nets with the layer settings of global routing
source $::env(TOP_FLOW)/close_lanes.tcl
plain_clock_pins
remove_fillers
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
set_global_routing_layer_adjustment TopMetal1 0.10
close_lanes
global_route -start_incremental
set rerouted 0
foreach name $names {
  # The report escapes brackets and slashes, which the database keeps only in some names
  foreach form [list $name [string map {\\[ [ \\] ]} $name] [string map {\\ {}} $name]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} break
  }
  if {$net eq "NULL"} {
    utl::error FLW 41 "Net $name of the report is not in the database."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Route repair: $rerouted nets to reroute"
global_route -end_incremental
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -verbose 1 {*}$arguments

# Repair antennas, two rounds at most
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -verbose 1 {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_fix_antennas.log

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
