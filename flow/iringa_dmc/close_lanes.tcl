# Lanes closed below TopMetal1

# Take Metal2 to Metal5 over each lane from the global router, except a strip along its port edge
# The detailed router could not place wires that the global router sent
# through gaps between a lane's own shapes near its port edge (run T6). Only
# the nets that are routed again see this, since it changes the global
# router's capacity and not the layout's obstructions.
proc close_lanes {} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu 1.5]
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
    foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer_name -adjustment 1.0
    }
    puts "Lanes: [$inst getName] closed below TopMetal1 for the global router"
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
