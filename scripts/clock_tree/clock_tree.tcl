# Clock insertion delay and skew

set started [clock seconds]
source [file join [file dirname [file dirname [file normalize [info script]]]] flat_timing flat_design.tcl]
set clocks [setting FLAT_CLOCKS]

# Read the functional constraints against the built tree
switch $design {
  iringa_dmc { set sdc constraints/iringa_dmc_func.sdc }
  dmc_lane { set sdc constraints/dmc_lane_func.sdc }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
puts "clock tree: reading $sdc"
read_constraints $sdc
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]

# Time the design for early and late arrivals
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Sort the sinks by clock, level and kind
# Every register and SRAM clock pin is a sink, and a clock gate is not. A
# sink belongs to the lane whose instance holds it, otherwise to the top.
set core_pins [all_registers -clock core_clk -clock_pins]
set fabric_pins {}
if {$design eq "iringa_dmc"} {
  set fabric_pins [all_registers -clock hclk -clock_pins]
}
foreach pin $core_pins {
  set clock_of($pin) core_clk
}
set problems {}
foreach pin $fabric_pins {
  if {[info exists clock_of($pin)]} {
    lappend problems "[get_full_name $pin] is clocked by both core_clk and hclk"
  }
  set clock_of($pin) hclk
}
set unclocked {}
set sinks [dict create]
set macros [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![info exists clock_of($pin)]} {
    lappend unclocked $name
    continue
  }
  set owner [lindex [split $name /] 0]
  if {$owner ni $lanes} {
    set owner top
  }
  set cell [get_property [$pin instance] ref_name]
  set kind [expr {[string match RM_IHPSG13_* $cell] ? "sram" : "register"}]
  if {$kind eq "sram"} {
    dict set macros $owner [get_full_name [$pin instance]] $cell
  }
  dict lappend sinks [list $clock_of($pin) $owner $kind] $pin
}
if {[llength $unclocked]} {
  lappend problems "register clock pins without a clock: [llength $unclocked], such as [lrange $unclocked 0 4]"
}

# Check the SRAM count of each level
set lane_macros {RM_IHPSG13_1P_512x64_c2_bm_bist 2 RM_IHPSG13_1P_64x64_c2_bm_bist 1}
if {$design eq "iringa_dmc"} {
  set expected [dict create top {RM_IHPSG13_2P_512x32_c2_bm_bist 6}]
  foreach lane $lanes {
    dict set expected $lane $lane_macros
  }
} else {
  set expected [dict create top $lane_macros]
}
dict for {owner wanted} $expected {
  set found [dict create]
  if {[dict exists $macros $owner]} {
    dict for {inst cell} [dict get $macros $owner] {
      dict incr found $cell
    }
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $wanted]} {
    lappend problems "$owner has SRAMs {$found} on the clock, expected {$wanted}"
  }
}

# Insertion delay of a sink
# Each pin's latency lies midway between its early and late arrival, as the
# port budgets count it, and is measured from the clock's edge at its port.
proc insertion {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [expr {[$path arrival] - [[$path start_path] arrival]}]
  }
  return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

set latency [dict create]
set unreached {}
dict for {key pins} $sinks {
  foreach pin $pins {
    set time [insertion $pin]
    if {$time eq ""} {
      lappend unreached [get_full_name $pin]
      continue
    }
    dict set latency $pin $time
  }
}
if {[llength $unreached]} {
  lappend problems "sinks without an arrival: [llength $unreached], such as [lrange $unreached 0 4]"
}

# Sets of sinks
proc gather {clock owners kinds} {
  set pins {}
  dict for {key members} $::sinks {
    lassign $key sink_clock owner kind
    if {$sink_clock eq $clock && $owner in $owners && $kind in $kinds} {
      set pins [concat $pins $members]
    }
  }
  return $pins
}

set sets {}
if {$design eq "iringa_dmc"} {
  set levels [concat top $lanes]
  lappend sets "core_clk, top registers" [gather core_clk top register]
  lappend sets "core_clk, top SRAM clock pins" [gather core_clk top sram]
  lappend sets "core_clk, lane registers" [gather core_clk $lanes register]
  lappend sets "core_clk, lane SRAM clock pins" [gather core_clk $lanes sram]
  lappend sets "core_clk, all SRAM clock pins" [gather core_clk $levels sram]
  lappend sets "core_clk, all sinks" [gather core_clk $levels {register sram}]
  foreach lane $lanes {
    lappend sets "core_clk, $lane registers" [gather core_clk $lane register]
    lappend sets "core_clk, $lane SRAM clock pins" [gather core_clk $lane sram]
    lappend sets "core_clk, $lane together" [gather core_clk $lane {register sram}]
  }
  lappend sets "hclk, registers" [gather hclk top register]
} else {
  lappend sets "core_clk, lane registers" [gather core_clk top register]
  lappend sets "core_clk, lane SRAM clock pins" [gather core_clk top sram]
  lappend sets "core_clk, lane together" [gather core_clk top {register sram}]
}

# Report each set
set title "Clock insertion delay and spread, $design at the $corner corner"
set notes [list "Parasitics: [expr {[llength $parasitics] ? [join $parasitics {; }] : {none, wires have no delay}}]"]
if {![llength $parasitics] || [string match *estimated* $parasitics] || [string match "*none for the*" $parasitics]} {
  lappend notes "The figures are estimates, since the wires' delays are missing or estimated from placement."
}
if {$design eq "iringa_dmc" && $clocks ne "propagated"} {
  lappend notes "The top has no clock tree yet, so arrivals from the core_clk port cross its unbuffered net and only the spread within each lane means anything."
}
lappend notes "Latency is midway between the early and late arrival at each sink, with 5% derate, and the spread is max minus min."
lappend notes "No limit on insertion delay or skew is given in the plan, so the figures are reported and not judged."
set lines [concat [list $title] $notes [list [format "%-36s %6s %8s %8s %8s %8s" set sinks "min ns" "mean ns" "max ns" "spread"]]]
set rows {}
foreach {label pins} $sets {
  set values {}
  set earliest ""
  set latest ""
  foreach pin $pins {
    if {![dict exists $latency $pin]} continue
    set time [dict get $latency $pin]
    lappend values $time
    if {$earliest eq "" || $time < [dict get $latency $earliest]} { set earliest $pin }
    if {$latest eq "" || $time > [dict get $latency $latest]} { set latest $pin }
  }
  if {![llength $values]} {
    lappend problems "no sinks in the set $label"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [format "%-36s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
  lappend rows [list $design $corner $label [llength $values] [format %.3f $low] [format %.3f $mean] \
    [format %.3f $high] [format %.3f [expr {$high - $low}]] [get_full_name $earliest] [get_full_name $latest]]
  if {[string match "*all sinks" $label] || $label in {"hclk, registers" "core_clk, lane together"}} {
    lappend lines "    earliest [get_full_name $earliest], latest [get_full_name $latest]"
  }
}

# Write the table
set handle [open $out/clock_tree.csv w]
puts $handle "design,corner,set,sinks,min_ns,mean_ns,max_ns,spread_ns,earliest,latest"
foreach row $rows {
  puts $handle [join [lmap field $row {expr {[string match {*[, ]*} $field] ? "\"$field\"" : $field}}] ,]
}
close $handle
foreach problem $problems {
  lappend lines "  $problem"
}
set seconds [expr {[clock seconds] - $started}]
set verdict [expr {[llength $problems] ? "FAIL" : "COMPLETE"}]
lappend lines "CLOCK TREE $design $corner $verdict in $seconds s"
set handle [open $out/clock_tree.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $problems]} {
  exit 1
}
