# Top hook after the clock tree

proc top_is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# Climb the buffers to the net that feeds the tree
proc top_tree_source {inst} {
  while {[top_is_buffer $inst]} {
    set net [[$inst getFirstInput] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

# Find the register tree's leaves
# A leaf is a tree buffer's net that drives no further buffer, under the
# ungated core_clk trunk.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![top_is_buffer $inst] || ![string match clkbuf_* [$inst getName]]} continue
  if {[top_tree_source $inst] ne "core_clk"} continue
  set net [[$inst getFirstOutput] getNet]
  set sinks 0
  set leaf 1
  set registers 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    incr sinks
    set master [[$load getInst] getMaster]
    if {[top_is_buffer [$load getInst]]} { set leaf 0 }
    if {[$master isBlock]} { set leaf 0 }
    if {[string match sg13g2_s*df* [$master getName]]} { incr registers }
  }
  if {$leaf && $registers > 0} { lappend leaves [list $net $inst $sinks] }
}
puts "Post-CTS: [llength $leaves] register leaf nets under core_clk"

# Hang the memory clocks on the register tree
# Each memory clock pin joins the nearest leaf net with room under the kit's
# fanout limit of 8.
foreach entry $::top_memory_clocks {
  lassign $entry inst_name pin_name old_net
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$pin getAvgXY] found px py
  set best_index -1
  set best_dist 1e12
  set index -1
  foreach leaf $leaves {
    incr index
    lassign $leaf net buffer sinks
    if {$sinks >= 8} continue
    lassign [$buffer getLocation] bx by
    set dist [expr {abs($bx - $px) + abs($by - $py)}]
    if {$dist < $best_dist} {
      set best_dist $dist
      set best_index $index
    }
  }
  if {$best_index < 0} { error "Post-CTS: no leaf net with room for $inst_name/$pin_name" }
  lassign [lindex $leaves $best_index] net buffer sinks
  $pin connect $net
  lset leaves $best_index 2 [expr {$sinks + 1}]
  puts [format "Post-CTS: %s/%s on %s from %s, %.1f um away, %d sinks" $inst_name $pin_name \
    [$net getName] [$buffer getName] [expr {$best_dist / double([$block getDbUnitsPerMicron])}] \
    [expr {$sinks + 1}]]
}

# Read the constraints against the built tree
# The port budgets count from the mean clock arrival, which exists only now.
# SDC_FILE is gone by this stage, so the level names its SDC in TIMING_SDC.
set ::clock_tree_built 1
puts "Post-CTS: reading $::env(TIMING_SDC) against the built tree"
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Repair slew, then setup and hold
# The SDC's transition limit is tighter than the kit's, and the large
# fan-outs (scan_en, the core reset) were buffered to the kit's limit at
# placement, so they are buffered again before timing repair.
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
