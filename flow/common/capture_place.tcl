# Memory read capture flip-flops beside their pins

# Capture flip-flops and their pins
# A capture flip-flop has its D driven by a memory output pin alone.
proc capture_flops {} {
  set pairs {}
  foreach memory [[ord::get_db_block] getInsts] {
    if {![[$memory getMaster] isBlock]} {
      continue
    }
    foreach pin [$memory getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL" || [$net getITermCount] != 2 || [$net getBTermCount] > 0} {
        continue
      }
      set load [lindex [lsearch -all -inline -not [$net getITerms] $pin] 0]
      set flop [$load getInst]
      if {[[$flop getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend pairs [list $flop $pin]
      }
    }
  }
  return $pairs
}

# Hold each capture flip-flop on the row nearest its pin
# A memory read leaves under 1.2 ns of the period after its clock-to-output,
# so its capture flip-flop must stand at the pin, while global placement
# pulls it toward its own loads, up to a millimetre away. Run before global
# placement: the flip-flops stay fixed there, so that the placer and its
# buffering see them where they end.
proc capture_place_hold {} {
  set block [ord::get_db_block]
  set rows [lmap row [$block getRows] {$row getBBox}]
  set moved 0
  set before 0.0
  set after 0.0
  foreach pair [capture_flops] {
    lassign $pair flop pin
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach box $rows {
      set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [[$flop getMaster] getWidth])}]
      set y [$box yMin]
      set distance [expr {abs($x - $pin_x) + abs($y + [$box dy] / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lassign [$flop getLocation] old_x old_y
    lassign $best distance x y
    set before [expr {$before + abs($old_x - $pin_x) + abs($old_y - $pin_y)}]
    set after [expr {$after + $distance}]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr moved
  }
  if {$moved > 0} {
    set unit [expr {double([$block getDbUnitsPerMicron]) * $moved}]
    puts [format "Capture: %d flip-flops held at their memory pins, mean distance %.1f um before and %.1f um after" \
      $moved [expr {$before / $unit}] [expr {$after / $unit}]]
  }
}

# Free the capture flip-flops for detailed placement to legalize
# They overlap one another where pins stand closer than a flip-flop's width.
proc capture_place_release {} {
  set released 0
  foreach pair [capture_flops] {
    set flop [lindex $pair 0]
    if {[$flop getPlacementStatus] eq "FIRM"} {
      $flop setPlacementStatus PLACED
      incr released
    }
  }
  puts "Capture: $released flip-flops left to detailed placement"
}
