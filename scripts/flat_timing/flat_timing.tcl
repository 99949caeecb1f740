# Flat timing of one mode and corner

set started [clock seconds]
if {![info exists ::env(FLAT_DESIGN)]} {
  set ::env(FLAT_DESIGN) iringa_dmc
}
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set mode [setting FLAT_MODE]
set clocks [setting FLAT_CLOCKS]
set override [expr {[info exists ::env(FLAT_SDC_OVERRIDE)] ? $::env(FLAT_SDC_OVERRIDE) : ""}]

# Pick the mode's SDC
if {$mode ni {func shift}} {
  stop "unknown mode $mode, expected func or shift"
}
set sdc constraints/${design}_$mode.sdc
if {$clocks ni {propagated ideal}} {
  stop "FLAT_CLOCKS is $clocks, expected propagated or ideal"
}

# Read the constraints as sign-off does
# The functional SDC holds scan_en and test_mode at 0 only while SIGNOFF_MODE
# is set. With clock_tree_built, the port budgets count from the registers'
# mean clock arrival, as after clock tree synthesis, and flat_reference picks
# the reference register.
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
puts "flat timing: reading $sdc in mode $mode"
read_constraints $sdc
if {$override ne ""} {
  puts "flat timing: reading the override $override"
  read_constraints $override
}
set reference {}
foreach clock_name [lsort [array names ::budget_reference]] {
  lappend reference $::budget_reference($clock_name)
}

# Derate 5% early and late
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Propagate the clocks
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Check the constraints
# Any line from check_setup, such as an unconstrained endpoint or a register
# without a clock, fails the run.
set check_file $out/check_setup.txt
check_setup -verbose > $check_file
set handle [open $check_file]
set problems [lsearch -all -inline -regexp [split [read $handle] \n] {\S}]
close $handle
puts "flat timing: check_setup gave [llength $problems] lines"
if {[llength $problems]} {
  stop "check_setup: [join [lrange $problems 0 9] {; }]"
}

# Summarize setup and hold
# The timer gives 1e30 s as the slack of a check without any path.
puts "flat timing: timing the design"
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    stop "no $check path found"
  }
  lappend figures ${check}_wns [format %.3f [sta::time_sta_ui $worst]]
  lappend figures ${check}_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  lappend figures ${check}_violators [sta::endpoint_violation_count $side]
}

# Report the five worst paths of each group
# This OpenSTA takes the field name net and warns about nets.
set fields {slew cap input_pins net fanout}
report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 3 -group_path_count 5 \
  > $out/setup_paths.rpt
report_checks -path_delay min -format full_clock_expanded -fields $fields -digits 3 -group_path_count 5 \
  > $out/hold_paths.rpt

# Worst paths of a kind, one per path group
proc worst_paths {file title side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set options {-format full_clock_expanded -fields {slew cap input_pins net fanout hier_pins} -digits 3}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_append_begin $file
  puts "\n==== $title\n"
  if {[llength $ends]} {
    sta::report_path_ends $ends
  } else {
    puts "No paths found."
  }
  sta::redirect_file_end
  if {$worst eq ""} {
    stop "no path found for $title"
  }
  return [format %.3f $worst]
}

# Collect the lane ports and sinks
# A lane read alone has no crossings to report.
if {[llength $lanes]} {
  set lane_inputs {}
  set lane_outputs {}
  foreach lane $lanes {
    set lane_inputs [concat $lane_inputs [get_pins -filter "direction == input" $lane/*]]
    set lane_outputs [concat $lane_outputs [get_pins -filter "direction == output" $lane/*]]
  }
  foreach pin [all_registers -clock_pins] {
    lappend starts([lindex [split [get_full_name $pin] /] 0]) $pin
  }
  foreach pin [all_registers -data_pins] {
    lappend ends([lindex [split [get_full_name $pin] /] 0]) $pin
  }

  # Report paths across and inside the lanes
  foreach {check side} {setup max hold min} {
    set file $out/${check}_lane_paths.rpt
    file delete $file
    puts "flat timing: $check paths into, out of and inside the lanes"
    lappend figures top_to_lane_$check [worst_paths $file "$check, top to lane" $side -through $lane_inputs]
    lappend figures lane_to_top_$check [worst_paths $file "$check, lane to top" $side -through $lane_outputs]
    set inside ""
    foreach lane $lanes {
      if {![info exists starts($lane)] || ![info exists ends($lane)]} {
        stop "$lane has no register clock or data pins"
      }
      set slack [worst_paths $file "$check, inside $lane" $side -from $starts($lane) -to $ends($lane)]
      lappend figures inside_${lane}_$check $slack
      if {$inside eq "" || $slack < $inside} {
        set inside $slack
      }
    }
    lappend figures inside_lane_$check $inside
  }
}

# Write the figures
set seconds [expr {[clock seconds] - $started}]
set handle [open $out/figures.txt w]
foreach {key value} [list mode $mode corner $corner clocks $clocks sdc $sdc override $override \
    netlists [join $netlists { }] parasitics [join $parasitics {; }] reference [join $reference {; }] \
    leaf_instances $leaf_count lanes [join $lanes { }]] {
  puts $handle "$key $value"
}
foreach {key value} $figures {
  puts $handle "$key $value"
}
puts $handle "seconds $seconds"
puts $handle "status complete"
close $handle
puts "flat timing: $mode $corner done in $seconds s"
foreach {key value} $figures {
  puts [format "  %-24s %s" $key $value]
}
