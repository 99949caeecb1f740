# Grid over the lanes

# Cut the top's TopMetal1 straps back off the lanes
# pdngen runs the core straps across the hardened lanes wherever they miss a
# lane pin of the other net. The lanes carry their own TopMetal1 and keep
# their corridors free for the top's wires, so each strap keeps only its part
# inside the core and off the lanes, and TopMetal2 vias left on nothing go.
set block [ord::get_db_block]
set core [$block getCoreArea]
set lanes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  lappend lanes [$block findInst $name]
}

proc overlaps {a b} {
  return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # Collect the lanes' TopMetal1 pins of this net
  set lane_pins {}
  foreach lane $lanes {
    foreach shape [[$lane findITerm $net_name] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "TopMetal1"} {
        lappend lane_pins $rect
      }
    }
  }

  # Cut straps and drop stranded vias
  set cut 0
  set dropped 0
  foreach box [$swire getWires] {
    set over {}
    foreach lane $lanes {
      if {[overlaps $box [$lane getBBox]]} {
        lappend over [$lane getBBox]
      }
    }
    if {![llength $over]} continue
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
      set landed 0
      foreach pin $lane_pins {
        if {[overlaps $box $pin]} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        odb::dbSBox_destroy $box
        incr dropped
      }
      continue
    }
    if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
    set layer [$box getTechLayer]
    set shape_type [$box getWireShapeType]
    set left [$box xMin]
    set right [$box xMax]
    set pieces [list [expr {max([$box yMin], [$core yMin])}] [expr {min([$box yMax], [$core yMax])}]]
    foreach lane_box $over {
      set kept {}
      foreach {bottom top} $pieces {
        if {[$lane_box yMin] > $bottom} {
          lappend kept $bottom [expr {min($top, [$lane_box yMin])}]
        }
        if {[$lane_box yMax] < $top} {
          lappend kept [expr {max($bottom, [$lane_box yMax])}] $top
        }
      }
      set pieces $kept
    }
    odb::dbSBox_destroy $box
    foreach {bottom top} $pieces {
      if {$top > $bottom} {
        odb::dbSBox_create $swire $layer $left $bottom $right $top $shape_type
      }
    }
    incr cut
  }
  puts "Grid over the lanes: $cut $net_name straps cut, $dropped TopMetal2 vias dropped"
}
