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

# Boundary figures of the lane ports
# Each figure is the top's share of the worst core_clk path across a lane
# pin, counted from the clock arrival at the lane's reference register as the
# lane's constraints count their port delays. An input's share ends at the
# lane's first cells and an output's starts at the top's first cells, so the
# crossing wire counts to the side that drives it. Output paths take a search
# each, so the slow corner records only the latest data, the fast corner only
# the earliest, and the typical corner both. A problem is written into
# lane_boundary.txt for the budget table to fail on, since the figures above
# are already written.

# Lane register nearest the mean latency of the lane's own, with its early and late arrival
proc lane_reference {lane clock} {
  set entries {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ne $lane} continue
    if {[get_property [[$pin instance] liberty_cell] is_memory]} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path ne "NULL"} {
        lappend times [expr {[$path arrival] - [$clock time rise]}]
      }
    }
    if {[llength $times] == 2} {
      lappend entries [list [get_full_name $pin] {*}$times]
    }
  }
  if {![llength $entries]} {
    error "no register of $lane has a clock arrival"
  }
  set middles [lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set ranked [lmap entry $entries middle $middles {list [expr {abs($middle - $mean)}] {*}$entry}]
  return [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 end]
}

# Latest or earliest core_clk arrival at a lane cell
# The launch clock is read from the path's tag. A path that no check
# constrains, such as a scan input held off by case analysis, is left out.
proc cell_arrival {pin side clock} {
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  foreach rise_fall {rise fall} {
    set iterator [$vertex path_iterator $rise_fall $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {[regexp {^\d+ \S+ [\^v](?:min|max) unclocked} $tag]} continue
      if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> launch edge]} {
        $iterator finish
        error "unexpected path tag at [get_full_name $pin]: $tag"
      }
      if {$launch ne [get_name $clock] || abs([$path slack]) > 1e20} continue
      set arrival [expr {[$path arrival] - [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
      if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} {
        set worst $arrival
      }
    }
    $iterator finish
  }
  return $worst
}

# Required time at the top's first cell on the worst core_clk path from a lane output
# Searches that start from a clock find nothing through a lane pin in this
# OpenSTA, so the launch clock is checked on the path found instead.
proc output_required {pin lane side clock} {
  set ends [find_timing_paths -path_delay $side -through $pin -to [get_clocks [get_name $clock]] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set launch [get_property $end startpoint_clock]
  if {$launch eq "" || [get_name $launch] ne [get_name $clock]} {
    error "the worst path through [get_full_name $pin] is not launched by [get_name $clock]"
  }
  set left 0
  foreach point [get_property $end points] {
    set inside [string match $lane/* [get_full_name [get_property $point pin]]]
    if {$inside} {
      set left 1
    } elseif {$left} {
      set slack [sta::time_sta_ui [$end slack]]
      set arrival [get_property $point arrival]
      return [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  error "the worst path through [get_full_name $pin] does not leave $lane"
}

# Clock uncertainty as the session's constraints set it
proc clock_uncertainty {clock} {
  set file $::out/constraints_as_read.sdc
  write_sdc -no_timestamp $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set name [get_name $clock]
  foreach check {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$check (\\S+) \\\{?$name\\\}?\$" $text -> value($check)]} {
      error "$file sets no $check uncertainty on $name"
    }
  }
  return [list $value(setup) $value(hold)]
}

# Figures of one lane port
proc port_figures {pin lane sides clock reference uncertainty} {
  set direction [get_property $pin direction]
  set cells {}
  if {$direction eq "input"} {
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_leaf] && [$other is_load] && [string match $lane/* [get_full_name $other]]} {
        lappend cells $other
      }
    }
    $iterator finish
  }
  set figures {}
  foreach side {max min} {
    if {$side ni $sides} {
      lappend figures $side skipped
      continue
    }
    set worst ""
    if {$direction eq "input"} {
      foreach cell $cells {
        set arrival [cell_arrival $cell $side $clock]
        if {$arrival ne ""} {
          set share [expr {[sta::time_sta_ui $arrival] - [dict get $reference $side]}]
          if {$worst eq "" || ($side eq "max" ? $share > $worst : $share < $worst)} {
            set worst $share
          }
        }
      }
    } else {
      set required [output_required $pin $lane $side $clock]
      if {$required ne ""} {
        set worst [expr {$side eq "max" \
          ? [sta::time_sta_ui [$clock period]] + [dict get $reference min] - [dict get $uncertainty setup] - $required \
          : [dict get $reference max] + [dict get $uncertainty hold] - $required}]
      }
    }
    if {$worst eq ""} {
      lappend figures $side none
    } else {
      lappend figures $side [format %.3f $worst]
    }
  }
  return "$direction $figures"
}

# Write one line per lane port
proc write_boundary {file lanes corner} {
  set clock [sta::find_clock core_clk]
  if {$clock eq "NULL"} {
    error "no clock core_clk"
  }
  set sides [dict get {slow max typ {max min} fast min} $corner]
  lassign [clock_uncertainty $clock] setup hold
  set uncertainty [dict create setup $setup hold $hold]
  set lines [list "period [format %.3f [sta::time_sta_ui [$clock period]]]" "uncertainty setup $setup hold $hold" \
    "sides $sides"]
  foreach lane $lanes {
    lassign [lane_reference $lane $clock] register early late
    set reference [dict create min [sta::time_sta_ui $early] max [sta::time_sta_ui $late]]
    lappend lines [format "reference %s %s early %.3f late %.3f" $lane $register [dict get $reference min] \
      [dict get $reference max]]
    foreach pin [get_pins $lane/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {$port eq "core_clk"} {
        lappend lines "port $lane $port clock"
        continue
      }
      lappend lines "port $lane $port [port_figures $pin $lane $sides $clock $reference $uncertainty]"
    }
  }
  lappend lines "status complete"
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
}

# Time the lane ports, except under an override clock
if {[llength $lanes] && $override eq ""} {
  puts "flat timing: boundary figures of the lane ports"
  set started_boundary [clock seconds]
  file delete $out/lane_boundary.txt
  if {[catch {write_boundary $out/lane_boundary.txt $lanes $corner} message]} {
    puts "ERROR: lane boundary figures: $message"
    set handle [open $out/lane_boundary.txt w]
    puts $handle "error $message\nstatus failed"
    close $handle
  }
  puts "flat timing: boundary figures took [expr {[clock seconds] - $started_boundary}] s"
}
