# Lanes closed below TopMetal1

# Take layers over each lane from the global router, except a strip along its port edge
# The detailed router could not place wires that the global router sent
# through gaps between a lane's own shapes near its port edge (run T6): a
# wire that the global router took from Metal5 down to a free Metal3 track
# needs a landing on Metal4, and the lane's Metal4 was solid there. This
# changes the global router's capacity and not the layout's obstructions.
# LAYERS names the layers to close, STRIP_UM the open strip along the port
# edge, where the lane's pins stand on Metal2 and Metal4.
proc close_lanes {{layers {Metal2 Metal3 Metal4 Metal5}} {strip_um 1.5}} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip_um]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dmc_lane"} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] in {R0 MY}} {
      set y0 [expr {$y0 + [ord::dbu_to_microns $strip]}]
    } else {
      set y1 [expr {$y1 - [ord::dbu_to_microns $strip]}]
    }
    foreach layer_name $layers {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer_name -adjustment 1.0
    }
    puts "Lanes: [$inst getName] closed on $layers for the global router beyond $strip_um um of its port edge"
  }
}

# Close a layer over the lanes' supply straps
# The lanes' TopMetal1 supply pins are straps across the whole lane. A top
# wire must keep its space from them, so each strap is closed to the global
# router with a wire's width and space on both sides, and the tracks between
# the straps and over the corridors stay open.
proc close_lane_straps {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dmc_lane"} continue
    set straps 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer rect
        if {[$shape_layer getName] ne $layer_name} continue
        set region [lmap value [list [expr {[$rect xMin] - $clearance}] [expr {[$rect yMin]}] \
          [expr {[$rect xMax] + $clearance}] [expr {[$rect yMax]}]] {ord::dbu_to_microns $value}]
        set_global_routing_region_adjustment $region -layer $layer_name -adjustment 1.0
        incr straps
      }
    }
    if {!$straps} {
      utl::error FLW 40 "[$inst getName] has no $layer_name supply strap."
    }
    puts "Lanes: [$inst getName] closed on $layer_name over $straps supply straps"
  }
}

# Take the tree's wider rule off the clock pins' nets
# At the south channel's mouth the clock pins stand between other pins at
# the plain pitch, which leaves no room for the rule's spacing.
proc plain_clock_pins {} {
  set block [ord::get_db_block]
  foreach name {core_clk hclk} {
    set net [[$block findBTerm $name] getNet]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "Lanes: [$net getName] routed without the tree's rule"
    }
  }
}
