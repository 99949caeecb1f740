# Top hook after the clock tree

set block [ord::get_db_block]

# Read the constraints against the built tree
# The port budgets count from the mean clock arrival, which exists only now.
# SDC_FILE is gone by this stage, so the level names its SDC in TIMING_SDC.
set ::clock_tree_built 1
puts "Post-CTS: reading $::env(TIMING_SDC) against the built tree"
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Mean clock arrival over pins at the slow corner
proc top_mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival core_clk slow]} {
      utl::error FLW 51 "No core_clk arrival at [get_full_name $pin] at the slow corner."
    }
    lappend times [dict get $arrival core_clk slow]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc top_clock_arrivals {} {
  set block [ord::get_db_block]
  set lanes {}
  set memories {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dmc_lane"} {
      lappend lanes [get_pins [$inst getName]/core_clk]
    } elseif {[string match RM_IHPSG13_* $master]} {
      lappend memories [get_pins [$inst getName]/A_CLK] [get_pins [$inst getName]/B_CLK]
    }
  }
  set registers [expr {[sta::time_ui_sta [mean_clock_arrival core_clk slow]]}]
  return [list [top_mean_arrival $lanes] $registers [top_mean_arrival $memories]]
}

# Stages of a pad chain, from the hub outward
proc top_chain {name} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_(\[0-9\]+)\$" [$inst getName]]} {
      lappend stages $inst
    }
  }
  set ordered {}
  set net [$block findNet $::top_hub_net]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] in $stages && [[$iterm getMTerm] getName] eq "A"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend ordered $next
    set net [[$next findITerm X] getNet]
  }
  return $ordered
}

# Lengthen or shorten a chain at its hub end
proc top_change_chain {name change} {
  set block [ord::get_db_block]
  set hub [$block findNet $::top_hub_net]
  set chain [top_chain $name]
  if {$change > 0} {
    set first [lindex $chain 0]
    lassign [$first getLocation] x y
    for {set index 0} {$index < $change} {incr index} {
      set suffix [expr {[llength $chain] + $index + 1}]
      while {[$block findInst ${name}_$suffix] ne "NULL"} { incr suffix }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_$suffix]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_${suffix}_net]
      $net setSigType CLOCK
      set input [$first findITerm A]
      $input disconnect
      $input connect $net
      [$inst findITerm X] connect $net
      [$inst findITerm A] connect $hub
      set first $inst
    }
  } else {
    for {set index 0} {$index < -$change && [llength $chain] > 1} {incr index} {
      set first [lindex $chain 0]
      set second [lindex $chain 1]
      set net [[$first findITerm X] getNet]
      set input [$second findITerm A]
      $input disconnect
      $input connect $hub
      odb::dbInst_destroy $first
      odb::dbNet_destroy $net
      set chain [lrange $chain 1 end]
    }
  }
  return [llength [top_chain $name]]
}

# Set the pad chains from the built tree
# The top's registers must meet the lanes' registers, whose mean arrival is
# the lane pin's arrival plus the lane's own insertion delay as its views
# record it. The memories are set CLOCK_MEMORY_EARLY_NS ahead of the top's
# registers. Each round measures, changes the chains by whole stages and
# legalizes.
set lane_insertion_file $::env(LANE_VIEWS)/dmc_lane_slow.insertion
if {![file exists $lane_insertion_file]} {
  utl::error FLW 52 "No lane insertion delay in $lane_insertion_file."
}
set lane_insertion [string trim [read [open $lane_insertion_file]]]
set early $::env(CLOCK_MEMORY_EARLY_NS)
for {set round 1} {$round <= 3} {incr round} {
  lassign [top_clock_arrivals] lane_pins registers memories
  set top_chain [top_chain clk_pad]
  set first_in [get_pins [[lindex $top_chain 0] getName]/A]
  set last_out [get_pins [[lindex $top_chain end] getName]/X]
  set chain_delay [expr {[top_mean_arrival [list $last_out]] - [top_mean_arrival [list $first_in]]}]
  set stage [expr {$chain_delay / [llength $top_chain]}]
  set lane_registers [expr {$lane_pins + [sta::time_ui_sta $lane_insertion]}]
  set top_error [expr {$lane_registers - $registers}]
  set memory_error [expr {($registers - [sta::time_ui_sta $early]) - $memories}]
  puts [format "Post-CTS: round %d at slow: lane pins %.3f, lane registers %.3f, top registers %.3f,\
    memories %.3f ns; %d top stages of %.3f ns" $round [sta::time_sta_ui $lane_pins] \
    [sta::time_sta_ui $lane_registers] [sta::time_sta_ui $registers] [sta::time_sta_ui $memories] \
    [llength $top_chain] [sta::time_sta_ui $stage]]
  set top_change [expr {int(round($top_error / $stage))}]
  set memory_change [expr {int(round(($memory_error + $top_change * $stage) / $stage))}]
  if {$top_change == 0 && $memory_change == 0} break
  set top_length [top_change_chain clk_pad $top_change]
  set memory_length [top_change_chain clk_memory_pad $memory_change]
  puts "Post-CTS: top chain to $top_length stages, memory chain to $memory_length"

  # Tell the timer and the resizer that the netlist changed
  # A repair after cells were destroyed in the database alone crashed in
  # repair_design on a stale pin (run T9).
  sta::network_changed
  detailed_placement
  estimate_parasitics -placement
}
lassign [top_clock_arrivals] lane_pins registers memories
puts [format "Post-CTS: clocks at slow: lane registers %.3f, top registers %.3f, memories %.3f ns" \
  [sta::time_sta_ui [expr {$lane_pins + [sta::time_ui_sta $lane_insertion]}]] \
  [sta::time_sta_ui $registers] [sta::time_sta_ui $memories]]

# Read the constraints again
# The port budgets follow the mean arrival, which the chains have moved.
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Repair slew, then setup and hold
# The SDC's transition limit is tighter than the kit's, and the large
# fan-outs (scan_en, the core reset) were buffered to the kit's limit at
# placement, so they are buffered again before timing repair. test_mode is
# free for the slew repair: the flow holds it at 0 for timing, and repair
# skips a net under case analysis, which left it at 3.74 ns into the lanes
# (run T8).
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
