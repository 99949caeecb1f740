# Antenna diodes at hardened blocks and memories

# Diode beside each block input, each gate a block drives and each memory input
# Neither check_antennas nor the router sees the metal and gates inside a
# hardened block or a memory, while the antenna rule is judged on the GDS,
# with them. A diode protects a gate at a layer only if it joins the gate
# through that layer or a lower one: a diode that the router joins to a pin's
# Metal2 only through Metal3 does not count on Metal2.
# - ANTENNA_INPUT_BLOCKS names the memories. Their LEF gives each input's
#   gate area, but the memory's own wire from the pin to its gates takes up
#   to 41% of the limit. Each input gets a diode of its own, placed on the
#   pin's own Metal2 track, in the first row outward of the memory with room
#   for it, so that the router joins the two by a straight Metal2 wire.
# - ANTENNA_PORTS set to 1 gives each input port of the level a diode of its
#   own, on the port's track in the first row inward of the edge with room.
#   A hardened block (the lane) so guards its inputs from inside: the top's
#   wire at a port joins the lane's gate on the port's layer, and the
#   lane's diode on that track joins them on that layer or below.
# - ANTENNA_BLOCKS names the masters of the hardened blocks, whose abstract
#   LEF carries no antenna values. Each of their inputs gets a diode beside
#   it, and so does each gate that one of their outputs drives, since the
#   block's driver joins that gate only through the block's pin layer.
# Diodes on a track are placed FIRM before the caller's legalization, which
# moves other cells out of their way; a spot that a fixed cell or another
# diode takes moves the diode one row further out. An ECO round
# (::block_antenna_eco set) adds a diode only where a guarded pin has none on
# its net within BLOCK_ANTENNA_REACH um, on its track where a spot is free,
# else beside the pin for the legalizer. The caller legalizes the new diodes
# and connects their supplies.
set block [ord::get_db_block]
# The hook may be sourced inside a procedure, so its state is global.
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_reach [ord::microns_to_dbu \
  [expr {[info exists ::env(BLOCK_ANTENNA_REACH)] ? $::env(BLOCK_ANTENNA_REACH) : 40}]]
set ::diode_track_reach [ord::microns_to_dbu 100]
set ::block_antenna_eco [expr {[info exists ::block_antenna_eco] && $::block_antenna_eco}]
set ::block_antenna_count 0
set ::block_antenna_present 0
set ::block_antenna_tracked 0
set ::block_antenna_index 0

# Where the diode's A pin lies in the cell: Metal1 from x = 0.38 to 1.05 um
# in either row orientation. The cell's origin goes so that the pin's x lies
# between 0.475 and 0.955 um into the cell, well inside A.
set ::diode_width [$::diode_master getWidth]
set ::diode_height [$::diode_master getHeight]
set ::diode_pin_offset [ord::microns_to_dbu 0.715]

proc block_antenna_has_diode {net x y} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $::diode_reach} {
      return 1
    }
  }
  return 0
}

proc block_antenna_new {net} {
  set block [ord::get_db_block]
  while {[$block findInst block_antenna_[incr ::block_antenna_index]] ne "NULL"} {}
  set diode [odb::dbInst_create $block $::diode_master block_antenna_$::block_antenna_index]
  [$diode findITerm A] connect $net
  incr ::block_antenna_count
  return $diode
}

proc block_antenna_add {net x y} {
  if {[block_antenna_has_diode $net $x $y]} {
    incr ::block_antenna_present
    return
  }
  set diode [block_antenna_new $net]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# Rows and what already stands in them
# A row's spots are taken by fixed cells, blocks, hard blockages and the
# diodes placed on tracks; in an ECO round by every cell.
proc block_antenna_rows {} {
  set block [ord::get_db_block]
  set ::diode_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::diode_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
      [$row getOrient] [[$row getSite] getWidth]]
  }
  set ::diode_taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} continue
    if {!$::block_antenna_eco && ![[$inst getMaster] isBlock]
        && $status ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Rows stand on one pitch, so a box's rows follow from its y span.
  set row_ys [dict create]
  set base ""
  set pitch ""
  foreach row $::diode_rows {
    lassign $row ry0 ry1
    dict set row_ys $ry0 1
    if {$base eq "" || $ry0 < $base} { set base $ry0 }
    if {$pitch eq ""} { set pitch [expr {$ry1 - $ry0}] }
  }
  if {$base eq ""} { return }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $base) / $pitch)}]
    set last [expr {($y1 - $base - 1) / $pitch}]
    for {set k $first} {$k <= $last} {incr k} {
      set ry0 [expr {$base + $k * $pitch}]
      if {[dict exists $row_ys $ry0]} {
        dict lappend ::diode_taken $ry0 [list $x0 $x1]
      }
    }
  }
}

proc block_antenna_spot_free {ry0 x0 x1} {
  if {![dict exists $::diode_taken $ry0]} { return 1 }
  foreach span [dict get $::diode_taken $ry0] {
    lassign $span a b
    if {$x1 > $a && $x0 < $b} { return 0 }
  }
  return 1
}

# A diode on the track of a pin at (x, y), in the first free row toward
# direction (1 north, -1 south); returns 0 where no row within reach has room
proc block_antenna_on_track {net x y direction} {
  set candidates {}
  foreach row $::diode_rows {
    lassign $row ry0 ry1 rx0 rx1 orient site
    if {$direction > 0 && $ry0 < $y} continue
    if {$direction < 0 && $ry1 > $y} continue
    set distance [expr {$direction > 0 ? $ry0 - $y : $y - $ry1}]
    if {$distance > $::diode_track_reach} continue
    set x0 [expr {$rx0 + round(double($x - $::diode_pin_offset - $rx0) / $site) * $site}]
    set x1 [expr {$x0 + $::diode_width}]
    if {$x0 < $rx0 || $x1 > $rx1} continue
    lappend candidates [list $distance $ry0 $x0 $x1 $orient]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance ry0 x0 x1 orient
    if {![block_antenna_spot_free $ry0 $x0 $x1]} continue
    set diode [block_antenna_new $net]
    $diode setOrient $orient
    $diode setLocation $x0 $ry0
    $diode setPlacementStatus [expr {$::block_antenna_eco ? "PLACED" : "FIRM"}]
    dict lappend ::diode_taken $ry0 [list $x0 $x1]
    incr ::block_antenna_tracked
    return 1
  }
  return 0
}

# A guarded pin that wants a diode of its own on its track
proc block_antenna_track {net x y direction} {
  if {$::block_antenna_eco && [block_antenna_has_diode $net $x $y]} {
    incr ::block_antenna_present
    return
  }
  if {$direction != 0 && [block_antenna_on_track $net $x $y $direction]} {
    return
  }
  puts "Block antennas: no spot on the track of the pin at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um, diode beside it"
  block_antenna_add $net $x $y
}

proc block_antenna_signal {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

block_antenna_rows
set antenna_blocks [expr {[info exists ::env(ANTENNA_BLOCKS)] ? $::env(ANTENNA_BLOCKS) : {}}]
set antenna_input_blocks [expr {[info exists ::env(ANTENNA_INPUT_BLOCKS)] ? $::env(ANTENNA_INPUT_BLOCKS) : {}}]

# The level's own input ports, from inside
if {[info exists ::env(ANTENNA_PORTS)] && $::env(ANTENNA_PORTS)} {
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set direction [expr {$y < [$core yMin] ? 1 : ($y > [$core yMax] ? -1 : 0)}]
    block_antenna_track $net $x $y $direction
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set whole [expr {$master in $antenna_blocks}]
  set memory [expr {$master in $antenna_input_blocks}]
  if {!$whole && !$memory} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [block_antenna_signal $iterm]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$memory} {
        # Outward from the edge that holds the pin
        set direction [expr {$y - [$box yMin] < [$box yMax] - $y ? -1 : 1}]
        block_antenna_track $net $x $y $direction
      } else {
        block_antenna_add $net $x $y
      }
    } elseif {$whole && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set load_master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$load_master getType] eq "CORE_ANTENNACELL"
            || [$load_master getName] in [concat $antenna_blocks $antenna_input_blocks]} {
          continue
        }
        lassign [$load getAvgXY] found x y
        block_antenna_add $net $x $y
      }
    }
  }
}
puts "Block antennas: $::block_antenna_count diodes added, $::block_antenna_tracked of them on a pin's track; $::block_antenna_present pins and gates already had one"
