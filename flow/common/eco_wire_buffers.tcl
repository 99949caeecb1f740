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

# Buffer an output port over a limit on sign-off's wires
# The port buffers stand beside their drivers: in run R6 output8153, an
# sg13g2_buf_16 beside u_lane3's scan_out[1] pin at (3355, 920) um, drove
# 530 fF over about 2.4 mm to the scan_out[7] pad position at (1837, 0) um,
# and the port's slew was 1.332 ns against 1.0 through every round; the
# slew repair, on placement estimates, saw nothing to mend. The port's net
# keeps its port and its loads beyond the new ECO_WIRE_BUFFER, which stands
# halfway along an L-shaped path from the driver to the port, on the first
# such path whose halfway point is clear of the lanes and memories (the
# lanes fill the die's corners), stepping along the path where neither is.
proc eco_inside_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc eco_path_point {from to first length} {
  # The point at a length along the L-shaped path, x first or y first
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if {$first eq "x"} {
    if {$length <= $dx} { return [list [expr {$x0 + $sx * $length}] $y0] }
    return [list $x1 [expr {$y0 + $sy * ($length - $dx)}]]
  }
  if {$length <= $dy} { return [list $x0 [expr {$y0 + $sy * $length}]] }
  return [list [expr {$x0 + $sx * ($length - $dy)}] $y1]
}

proc eco_buffer_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} { return 0 }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} { return 0 }
  set from [lrange [$driver getAvgXY] 1 2]
  set box [$bterm getBBox]
  set to [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set total [eco_distance $from $to]
  set half [expr {$total / 2}]
  set place ""
  foreach first {x y} {
    set point [eco_path_point $from $to $first $half]
    if {![eco_inside_block {*}$point]} {
      set place $point
      break
    }
  }
  if {$place eq ""} {
    set step 10000
    for {set offset $step} {$offset < $half && $place eq ""} {incr offset $step} {
      foreach length [list [expr {$half + $offset}] [expr {$half - $offset}]] {
        set point [eco_path_point $from $to x $length]
        if {![eco_inside_block {*}$point]} {
          set place $point
          break
        }
      }
    }
  }
  if {$place eq ""} {
    puts "eco: $name over a limit, no place clear of the blocks on its path"
    return 0
  }
  lassign $place x y
  set master [[ord::get_db] findMaster $::env(ECO_WIRE_BUFFER)]
  set stem [eco_clock_free_name eco_port_buffer]
  set buffer [odb::dbInst_create $block $master $stem]
  set in_net [odb::dbNet_create $block ${stem}_in]
  # Loads nearer the driver than the new buffer go with the driver
  set near 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[eco_distance $from [lrange [$iterm getAvgXY] 1 2]] < [eco_distance $from $place]} {
      $iterm disconnect
      $iterm connect $in_net
      incr near
    }
  }
  $driver disconnect
  $driver connect $in_net
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s at (%.1f, %.1f) um drives output port %s, %.0f um from its driver %s along %.0f um (%d loads stay with the driver)" \
    $stem [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name [expr {$half / 1000.0}] \
    "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [expr {$total / 1000.0}] $near]
  return 1
}

proc eco_buffer_extracted_violators {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_WIRE_BUFFER)]
  if {$master eq "NULL"} {
    error "eco: no master $::env(ECO_WIRE_BUFFER)"
  }
  # Pins over a limit, by net
  set by_net [dict create]
  set port_count 0
  foreach name [eco_violating_pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      if {[eco_buffer_output_port $name]} {
        incr port_count
      } else {
        puts "eco: $name over a limit is no cell pin (a port), left to the slew repair"
      }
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
  puts "eco: $count buffers on nets over a limit on sign-off's wires, $port_count at output ports"
}

# Buffer weak drivers on the paths that miss setup
# Sizing cannot mend a stage whose driver has no larger size, and the
# round's setup repair sizes only (buffers timed without wires lost setup
# once routed, runs T9 and T10). In run R2, after two rounds, the top's
# worst path (-0.138 ns at slow) ended in u_dispatcher's
# g_job_buffer[1].u_beat_queue/_1929_, an sg13g2_nor3_2 (the kit's largest
# nor3) that drove 96.8 fF of wire into a clock gate's enable at 0.962 ns of
# slew and 0.79 ns of delay, and the slow edge set the gate's setup time at
# 0.393 ns. On each path that misses setup on sign-off's wires, an output of
# a logic cell with no larger size whose slew is over ECO_PATH_SLEW gets an
# ECO_WIRE_BUFFER a fifth of the way from the driver to its loads' centre,
# which then drives every load: the weak driver sees a short wire and the
# buffer the long one.
#
# The paths are taken twice: at the round's start, when the timer holds
# sign-off's parasitics unchanged and agrees with sign-off, and again after
# the sizing. The second look alone missed them in run R6: its setup repair
# reported -0.672 ns mended to +0.054 ns in the first round and -0.400 ns to
# +0.138 ns in the second, while sign-off's extraction of the routed result
# read -0.400 ns and -0.127 ns, so no path missed setup when this step
# looked, and the same sg13g2_nor3_2 (g_job_buffer[1].u_beat_queue/_1931_,
# 88.7 fF at 0.886 ns of slew) stayed unbuffered through both rounds.
# eco_path_outputs_over (the top's eco_edits.tcl) lists the output pins over
# the slew on the failing paths; this keeps those of logic cells without a
# larger size, by net.
proc eco_weak_path_nets {pins} {
  set nets [dict create]
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    set cell_master [get_property $cell ref_name]
    # Buffers and clock gates are no weak drivers
    if {![string match sg13g2_* $cell_master] || [string match *lgcp* $cell_master]
        || [string match sg13g2_buf_* $cell_master]} continue
    if {[eco_next_size $cell_master] ne ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [eco_clock_leaf_p $net]} continue
    dict set nets [$net getName] [format "%s %s %.3f ns" $name $cell_master [eco_pin_slew $pin]]
  }
  return $nets
}

proc eco_buffer_weak_path_drivers {nets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_WIRE_BUFFER)]
  set count 0
  dict for {net_name why} $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "eco: $net_name ($why) is gone after the sizing, left as it is"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    lassign [lrange [$driver getAvgXY] 1 2] from_x from_y
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend loads $iterm
    }
    if {![llength $loads]} continue
    set x [expr {int($from_x + 0.2 * ($sum_x / [llength $loads] - $from_x))}]
    set y [expr {int($from_y + 0.2 * ($sum_y / [llength $loads] - $from_y))}]
    set name [eco_clock_free_name eco_path_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    set load_net [odb::dbNet_create $block ${name}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s at (%.1f, %.1f) um drives the %d loads of %s (%s)" \
      $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads] $net_name $why]
    incr count
  }
  puts "eco: $count buffers behind weak drivers on paths that miss setup"
}

eco_buffer_extracted_violators
if {[info exists ::env(ECO_PATH_SLEW)] && $::env(ECO_PATH_SLEW) ne ""} {
  if {![info exists ::eco_weak_start]} {
    error "eco: ECO_PATH_SLEW is set, but the round's start was not looked at (eco_path_outputs_over)"
  }
  set now [eco_path_outputs_over $::env(ECO_PATH_SLEW)]
  set weak [eco_weak_path_nets [concat $::eco_weak_start $now]]
  puts "eco: [llength $::eco_weak_start] outputs over [format %.2f $::env(ECO_PATH_SLEW)] ns on failing paths at the round's start, [llength $now] after the sizing; [dict size $weak] nets with a weak driver"
  eco_buffer_weak_path_drivers $weak
}
