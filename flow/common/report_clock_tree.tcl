# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STEM).odb $::env(REPORT_STEM).sdc

# Constraints against the built tree
puts "Report: timing from $::env(TIMING_SDC) against the built tree"
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
set clock $::env(REPORT_CLOCK)

# Slack at each corner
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
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -fields {fanout capacitance slew} -digits 3

# Insertion delay and skew
# Port to register clock pins, each pin's latency midway between its early and
# late arrival, as the port budgets count it. Macros are reported apart.
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
set times {}
dict for {pin corners} $registers {
  dict for {corner time} $corners { dict lappend times $corner $time }
}
dict for {corner values} $times {
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "Report: %s corner, insertion delay of %d register clock pins min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $corner [llength $values] [sta::time_sta_ui $low] [sta::time_sta_ui $mean] [sta::time_sta_ui $high] \
    [sta::time_sta_ui [expr {$high - $low}]]]
}
foreach pin [get_pins -hierarchical */$::env(REPORT_MACRO_CLOCK_PIN)] {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock]} continue
  dict for {corner time} [dict get $rising $clock] {
    puts [format "Report: %s corner, memory clock %s at %.3f ns" $corner [get_full_name $pin] [sta::time_sta_ui $time]]
  }
}
foreach corner $::env(CORNERS) {
  report_clock_skew -setup -scenes $corner
}

# Root gate
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set gate [$block findInst $::env(REPORT_ROOT_GATE)]
set loads [[$block findNet $clock] getITerms]
set first [expr {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $gate}]
lassign [$gate getLocation] gx gy
set port [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
set px [expr {([$port xMin] + [$port xMax]) / 2}]
set py [expr {([$port yMin] + [$port yMax]) / 2}]
puts [format "Report: root gate %s (%s) at (%.2f, %.2f) um, port %s at (%.2f, %.2f) um, %.1f um apart, first after the port: %s" \
  [$gate getName] [[$gate getMaster] getName] [expr {$gx / $unit}] [expr {$gy / $unit}] $clock \
  [expr {$px / $unit}] [expr {$py / $unit}] [expr {(abs($gx - $px) + abs($gy - $py)) / $unit}] \
  [expr {$first ? "yes" : "no"}]]
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr tree }
}
puts "Report: $tree clock tree buffers"

# Timing as sign-off's functional mode sees it
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TIMING_SDC)
report_corner_slack functional
