# Lane hook after the clock tree

proc lane_is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# Root gate first
# The first cell after core_clk must stay the root clock gate. Take out any
# buffer that the tree builder put between the port and the gate.
set block [ord::get_db_block]
set root_gate [$block findInst root_gate/gate_cell]
set root_net [$block findNet core_clk]
while {1} {
  set loads [$root_net getITerms]
  if {[llength $loads] != 1} {
    error "Post-CTS: core_clk drives [llength $loads] pins, not one"
  }
  set inst [[lindex $loads 0] getInst]
  if {$inst eq $root_gate} break
  if {![lane_is_buffer $inst]} {
    error "Post-CTS: core_clk reaches [$inst getName], not the root gate"
  }
  # Splice out the buffer
  set out_net [[$inst getFirstOutput] getNet]
  set moved {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $root_net
    lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  puts "Post-CTS: removed [$inst getName] between core_clk and $moved"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
lassign [$root_gate getLocation] gx gy
puts [format "Post-CTS: root gate %s at (%.2f, %.2f) um" [$root_gate getName] \
  [expr {$gx / double([$block getDbUnitsPerMicron])}] [expr {$gy / double([$block getDbUnitsPerMicron])}]]

# Memory clocks on the register tree
# Each memory's clock pin joins the nearest leaf net of the root gate's own
# tree that has room under the fanout limit of 8.
proc lane_tree_root {inst} {
  while {[lane_is_buffer $inst]} {
    set driver [[[$inst getFirstInput] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
  }
  return $inst
}

set leaves {}
foreach inst [$block getInsts] {
  if {![lane_is_buffer $inst] || ![string match clkbuf_* [$inst getName]]} continue
  if {[lane_tree_root $inst] ne $root_gate} continue
  set net [[$inst getFirstOutput] getNet]
  set sinks 0
  set leaf 1
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    incr sinks
    if {[lane_is_buffer [$load getInst]]} { set leaf 0 }
  }
  if {$leaf} { lappend leaves [list $net $inst $sinks] }
}
puts "Post-CTS: [llength $leaves] leaf nets under the root gate"

foreach entry $::lane_memory_clocks {
  lassign $entry inst_name old_net
  set pin [[$block findInst $inst_name] findITerm A_CLK]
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
  if {$best_index < 0} { error "Post-CTS: no leaf net with room for $inst_name/A_CLK" }
  lassign [lindex $leaves $best_index] net buffer sinks
  $pin connect $net
  lset leaves $best_index 2 [expr {$sinks + 1}]
  puts [format "Post-CTS: %s/A_CLK on %s from %s, %.1f um away, %d sinks" $inst_name \
    [$net getName] [$buffer getName] [expr {$best_dist / double([$block getDbUnitsPerMicron])}] \
    [expr {$sinks + 1}]]
}

# Timing repair against the built tree
source $::env(COMMON_FLOW)/post_cts.tcl
