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

# Stages of a pad chain, from its root outward
# The memories' chain starts at the hub, the regions' chains at the end of
# their common chain.
proc top_chain_root {name} {
  return [expr {$name eq "clk_memory_pad" ? $::top_hub_net : $::top_chain_root}]
}

proc top_chain {name} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_(\[0-9\]+)\$" [$inst getName]]} {
      lappend stages $inst
    }
  }
  set ordered {}
  set net [$block findNet [top_chain_root $name]]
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

# Lengthen or shorten a chain at its root end
# A chain is cut through the timer's own edits, which keep the timer and
# the database in step: a chain cut in the database alone left a stale pin
# that crashed repair_design (run T9), and telling the timer afterwards
# dropped its clocks.
proc top_change_chain {name change} {
  set block [ord::get_db_block]
  set hub [$block findNet [top_chain_root $name]]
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
      set net [[[$first findITerm X] getNet] getName]
      set input [get_pins [$second getName]/A]
      disconnect_pin $net $input
      connect_pin [top_chain_root $name] $input
      delete_instance [get_cells [$first getName]]
      delete_net [get_nets $net]
      set chain [lrange $chain 1 end]
    }
  }
  return [llength [top_chain $name]]
}

# Register clock pins below a net, through buffers and clock gates
proc top_sinks_below {net} {
  set pins {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      } elseif {[string match sg13g2_*lgcp* $master]} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      } else {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} { lappend pins $pin }
      }
    }
  }
  return $pins
}

# Set the pad chains from the built tree
# The top's registers must meet the lanes' registers, whose mean arrival is
# the lane pin's arrival plus the lane's own insertion delay as its views
# record it. Each region's chains, one for its registers and one for its
# clock gates, are set so that the mean of the registers below each meets
# them, and the memories are set CLOCK_MEMORY_EARLY_NS ahead. Each
# round measures, changes the chains by whole stages and legalizes.
set lane_insertion_file $::env(LANE_VIEWS)/dmc_lane_slow.insertion
if {![file exists $lane_insertion_file]} {
  utl::error FLW 52 "No lane insertion delay in $lane_insertion_file."
}
set lane_insertion [string trim [read [open $lane_insertion_file]]]
set early $::env(CLOCK_MEMORY_EARLY_NS)
# Buffer long clock nets
# The tree builder left clock nets of 1.0 to 1.9 mm on one buffer in a
# trial, whose sinks were over the 150 ps clock-pin slew at typical; run T9
# showed 2.06 ns of slew at sign-off on a 2.5 mm one that the placement
# estimate had passed.
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)

# Split clock nets over the fanout limit
source $::env(COMMON_FLOW)/clock_fanout.tcl
puts "Post-CTS: [clock_fanout_split 8 clk_fanout] clock buffers added for fan-out"
detailed_placement
estimate_parasitics -placement

set chains {}
foreach region {north south west east} {
  foreach kind {clk_pad clk_gate_pad} {
    if {[llength [top_chain ${kind}_$region]]} { lappend chains ${kind}_$region }
  }
}
for {set round 1} {$round <= 6} {incr round} {
  lassign [top_clock_arrivals] lane_pins registers memories
  set lane_registers [expr {$lane_pins + [sta::time_ui_sta $lane_insertion]}]
  puts [format "Post-CTS: round %d at slow: lane pins %.3f, lane registers %.3f, top registers %.3f,\
    memories %.3f ns" $round [sta::time_sta_ui $lane_pins] \
    [sta::time_sta_ui $lane_registers] [sta::time_sta_ui $registers] [sta::time_sta_ui $memories]]
  set changed 0
  foreach name [concat $chains clk_memory_pad] {
    set chain [top_chain $name]
    set first_in [get_pins [[lindex $chain 0] getName]/A]
    set last_out [get_pins [[lindex $chain end] getName]/X]
    # A stage added at the hub end drives another stage, as the first one
    # does, while the last one drives the tree: the first stage's delay is
    # what each added stage brings.
    if {[llength $chain] > 1} {
      set second_in [get_pins [[lindex $chain 1] getName]/A]
      set stage [expr {[top_mean_arrival [list $second_in]] - [top_mean_arrival [list $first_in]]}]
    } else {
      set stage [expr {[top_mean_arrival [list $last_out]] - [top_mean_arrival [list $first_in]]}]
    }
    if {$name eq "clk_memory_pad"} {
      set error [expr {($lane_registers - [sta::time_ui_sta $early]) - $memories}]
      set sinks 12
      set mean $memories
    } else {
      set pins [top_sinks_below [[[lindex $chain end] findITerm X] getNet]]
      set sinks [llength $pins]
      set mean [top_mean_arrival $pins]
      set error [expr {$lane_registers - $mean}]
    }
    set change [expr {int(round($error / $stage))}]
    puts [format "Post-CTS: %s chain of %d stages of %.3f ns, %d sinks at %.3f ns, %+d stages" \
      $name [llength $chain] [sta::time_sta_ui $stage] $sinks [sta::time_sta_ui $mean] $change]
    if {$change != 0} {
      if {[top_change_chain $name $change] != [llength $chain]} {
        set changed 1
      } else {
        puts "Post-CTS: $name stays at [llength $chain] stages, its shortest"
      }
    }
  }
  if {!$changed} break
  if {$round == 6} {
    utl::error FLW 53 "The clock pad chains did not settle in six rounds."
  }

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
