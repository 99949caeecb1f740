# Clock edits of an ECO round

# Strengthen the drivers of slow clock nets
# At the top the pad chains end on an sg13g2_buf_4, which drove the tree
# builder's first level across the spine (2.06 ns at its inputs at the slow
# corner in run T9), and some gated nets hang straight on a clock gate's
# weak output.
# A buffer that drives a clock net with over 0.2 ns at a sink at any corner
# becomes an sg13g2_buf_16, and a clock gate in that place gets an
# sg13g2_buf_8 behind it. Where an sg13g2_buf_16 already drives over 0.5 ns
# at its sinks, its net is split by a second one at the sinks' centre; the
# tree builder ran some first-level branches 2.5 mm from a buffer in the
# south column (run T9). The round then legalizes and routes them.
#
# Register clock pins on an upper level of the tree
# The tree builder hangs a few registers on the nets between its levels of
# sg13g2_buf_16, where the wire to them is long: in run L10's first round
# banks/captured[33] sat on clknet_6_23_0_clk_regs at 0.201 ns at slow and
# 161.6 ps at typical, against sign-off's 150 ps at typical, behind an
# sg13g2_buf_16 that the edits above leave as it is. Where an sg13g2_buf_16
# drives register clock pins over register_limit (0.17 ns at slow, which
# is about 137 ps at typical on such wires, 1.24 times less), those pins get
# an sg13g2_buf_8 of their own at their centre.
set block [ord::get_db_block]
set clock_limit 0.2
set split_limit 0.5
set register_limit 0.17

# A name that no instance or net of the database has yet
# A later round finds the names of the earlier rounds' edits taken: run T13's
# second round stopped where odb::dbNet_create gave NULL for
# eco_clock_repeater_0_out.
proc eco_clock_free_name {stem} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${stem}_$index] ne "NULL" || [$block findNet ${stem}_${index}_out] ne "NULL"
         || [$block findNet ${stem}_${index}_in] ne "NULL"} {
    incr index
  }
  return ${stem}_$index
}

proc eco_clock_isolate_registers {net limit} {
  set block [ord::get_db_block]
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match *lgcp* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {![llength $pin] || [get_property $pin slew_max] <= $limit} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend sinks $iterm
  }
  if {![llength $sinks]} {
    return 0
  }
  set name [eco_clock_free_name eco_clock_pin_buffer]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set near_net [odb::dbNet_create $block ${name}_out]
  $near_net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $near_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $near_net
  $buffer setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s for %d register clock pins of %s" $name [llength $sinks] [$net getName]]
  return 1
}
set isolated 0

# A clock net that the tree builder did not name
# The route stage's repair puts buffers on long clock wires and names them
# wire*: in run T13's first round wire27987 (sg13g2_buf_16) drove six
# registers of u_dispatcher and u_collector at 371 ps at typical. A buffer
# counts as a clock buffer where its net is a clock net or reaches a clock
# pin.
proc eco_clock_leaf_p {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
set split 0
report_worst_slack -max -digits 3
set resized 0
set buffered 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set is_buffer [expr {[regexp {^sg13g2_buf_[0-9]+$} $master]
    && ([string match clk* [$inst getName]] || [eco_clock_leaf_p $net])}]
  set is_gate [string match sg13g2_*lgcp* $master]
  if {!$is_buffer && !$is_gate} continue
  set out_pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
  if {![llength $out_pin]} {
    error "eco: no timing pin for [$inst getName]"
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $out_pin] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $register_limit} continue
  if {$is_buffer && $master eq "sg13g2_buf_16" && $worst > $split_limit} {
    set sum_x 0
    set sum_y 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend sinks $iterm
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set name [eco_clock_free_name eco_clock_repeater]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set far_net [odb::dbNet_create $block ${name}_out]
    $far_net setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $far_net
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    puts [format "eco: %s at the sinks of %s, %.3f ns at its sinks" $name [$net getName] $worst]
    incr split
  } elseif {$is_buffer && $master eq "sg13g2_buf_16"} {
    incr isolated [eco_clock_isolate_registers $net $register_limit]
  } elseif {$worst <= $clock_limit} {
    continue
  } elseif {$is_buffer} {
    puts [format "eco: %s (%s) to sg13g2_buf_16, %.3f ns at its sinks" [$inst getName] $master $worst]
    replace_cell [get_cells [$inst getName]] sg13g2_buf_16
    incr resized
  } elseif {$is_gate} {
    set name [eco_clock_free_name eco_gate_buffer]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set gate_net [odb::dbNet_create $block ${name}_in]
    $gate_net setSigType CLOCK
    $driver disconnect
    $driver connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s behind %s, %.3f ns at its sinks" $name [$inst getName] $worst]
    incr buffered
  }
}
global_connect
puts "eco: $resized clock buffers resized, $split clock nets split, $buffered clock gates buffered, $isolated register groups buffered"

# Split clock nets over the fanout limit
source $::env(COMMON_FLOW)/clock_fanout.tcl
puts "eco: [clock_fanout_split 8 clk_eco_fanout] clock buffers added for fan-out"
global_connect
