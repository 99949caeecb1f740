# ECO edit: buffers on nets that sign-off's wires leave over a limit
# Sourced after the common edits (eco_edits.tcl), while the unchanged nets
# still carry sign-off's parasitics, and ahead of the round's slew repair.
# ECO_WIRE_BUFFER names the buffer.

# Buffer what sizing left over a limit on sign-off's wires
# The slew repair below times the nets on placement estimates, which see
# neither a long wire's resistance nor its full capacitance. In run T14,
# after two rounds, sign-off's extraction still found 6 pins over the slew
# limit: u_collector/_2468_, an sg13g2_nand2_2 (the kit's largest nand2),
# drove 260 fF over about 550 um to u_collector/_2471_/C at 1.293 ns, and
# an sg13g2_buf_16 reached place22180 at 1.069 ns at the far end of its
# wire. Neither driver has a larger size, and the repair saw no violation.
# While the unchanged nets still carry sign-off's parasitics, each net that
# is still over a slew or capacitance limit gets an sg13g2_buf_8 halfway
# between its driver and its far loads (those at least half as far from the
# driver as the nearest load over the limit; every load where the driver
# itself is over), which then drives them. This halves the wire on either
# side, and a wire's own slew falls with the square of its length. Clock
# nets are the clock edits' own, and nets that a port drives have their
# port buffers.
proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_violating_pins {} {
  set pins {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 3
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

proc eco_buffer_extracted_violators {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_WIRE_BUFFER)]
  if {$master eq "NULL"} {
    error "eco: no master $::env(ECO_WIRE_BUFFER)"
  }
  # Pins over a limit, by net
  set by_net [dict create]
  foreach name [eco_violating_pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "eco: $name over a limit is no cell pin (a port), left to the slew repair"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts "eco: $name over a limit is no pin of a cell in the database, left to the slew repair"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend by_net [$net getName] $iterm
  }
  set count 0
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      puts "eco: $net_name over a limit, left to the slew repair (a port's net)"
      continue
    }
    if {[eco_clock_leaf_p $net]} {
      puts "eco: $net_name over a limit, left to the clock edits"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set from [lrange [$driver getAvgXY] 1 2]
    # The nearest load over a limit sets which loads are far
    set nearest ""
    set pin_names {}
    foreach iterm $iterms {
      lappend pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set nearest 0
        break
      }
      set distance [eco_distance $from [lrange [$iterm getAvgXY] 1 2]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set at [lrange [$iterm getAvgXY] 1 2]
      if {[eco_distance $from $at] < 0.5 * $nearest} continue
      lappend far $iterm
      set sum_x [expr {$sum_x + [lindex $at 0]}]
      set sum_y [expr {$sum_y + [lindex $at 1]}]
    }
    if {![llength $far]} continue
    set x [expr {int(([lindex $from 0] + $sum_x / [llength $far]) / 2)}]
    set y [expr {int(([lindex $from 1] + $sum_y / [llength $far]) / 2)}]
    set name [eco_clock_free_name eco_wire_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    set far_net [odb::dbNet_create $block ${name}_out]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s at (%.1f, %.1f) um drives %d of the %d loads of %s (over a limit: %s)" \
      $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $far] $loads \
      $net_name [join $pin_names " "]]
    incr count
  }
  puts "eco: $count buffers on nets over a limit on sign-off's wires"
}
eco_buffer_extracted_violators

