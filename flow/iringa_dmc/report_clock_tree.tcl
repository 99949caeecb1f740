# Top clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STEM).odb $::env(REPORT_STEM).sdc

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Report slack at each corner
proc report_corner_slack {view} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "Report: %s view, %s corner worst %s slack %.3f ns, total negative slack %.3f ns" \
        $view $corner $name $slack $tns]
    }
  }
}
report_corner_slack flow

# Summarize a set of arrivals
proc report_spread {label values} {
  if {![llength $values]} {
    puts "Report: $label has no clock pins"
    return
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "Report: %s, %d pins, min %.3f mean %.3f max %.3f ns, spread %.3f ns" $label [llength $values] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Register arrivals per clock and corner
# Each pin's latency lies midway between its early and late arrival, as the
# port budgets count it. Lanes and memories are left out here.
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $registers {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners { dict lappend times $corner [sta::time_sta_ui $time] }
  }
  dict for {corner values} $times {
    report_spread "$clock, $corner corner, top registers" $values
  }
}

# Memory and lane clock pins
# A lane's registers see the port's arrival plus the lane's own insertion
# delay, which its view gives as the clock tree path.
foreach corner $::env(CORNERS) {
  set memories {}
  set lanes {}
  foreach inst [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
      foreach pin_name {A_CLK B_CLK} {
        set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
        if {$pin eq ""} continue
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising core_clk $corner]} continue
        lappend memories [sta::time_sta_ui [dict get $rising core_clk $corner]]
      }
    } elseif {[get_property $inst ref_name] eq "dmc_lane"} {
      set pin [get_pins [get_full_name $inst]/core_clk]
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising core_clk $corner]} continue
      set arrival [sta::time_sta_ui [dict get $rising core_clk $corner]]
      puts [format "Report: core_clk, %s corner, lane %s port at %.3f ns" $corner [get_full_name $inst] $arrival]
      lappend lanes $arrival
    }
  }
  report_spread "core_clk, $corner corner, memory clock pins" $memories
  report_spread "core_clk, $corner corner, lane ports" $lanes
}
foreach corner $::env(CORNERS) {
  report_clock_skew -setup -scenes $corner
}

# Count the tree
set tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr tree }
}
puts "Report: $tree clock tree buffers"

# Report timing as sign-off's functional mode sees it
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TIMING_SDC)
report_corner_slack functional
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -fields {fanout capacitance slew} -digits 3
