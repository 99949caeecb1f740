# Top-level pin placement

set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Names of the ports that match the patterns, bits in order
proc ports {args} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend bits [$bterm getName]
      }
    }
    set bits [lsort -dictionary $bits]
    lappend names {*}$bits
  }
  return $names
}

# Pins spread over an edge segment, alternating over the layers, each on a track of its layer
proc place_group {names edge from to layers} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set die_top [microns [[$block getDieArea] yMax]]
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set routing [$tech findLayer $layer]
    set grid [$block findTrackGrid $routing]
    if {$edge in {north south}} {
      set pitch [microns [lindex [$grid getGridPatternX 0] 2]]
      set offset [microns [lindex [$grid getGridPatternX 0] 0]]
    } else {
      set pitch [microns [lindex [$grid getGridPatternY 0] 2]]
      set offset [microns [lindex [$grid getGridPatternY 0] 0]]
    }
    # Stop where pins of one layer would come closer than a wire and its space
    set wire [expr {[microns [$routing getWidth]] + [microns [$routing getSpacing]]}]
    if {$step * [llength $layers] < ceil($wire / $pitch) * $pitch - 1e-6} {
      utl::error FLW 4 "[llength $names] pins do not fit $from to $to um on $layers."
    }
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [microns [$routing getWidth]]
    set length [expr {max(4 * $width, 0.8)}]
    switch $edge {
      north { set location [list $along $die_top]; set size [list $width $length] }
      south { set location [list $along 0]; set size [list $width $length] }
      west { set location [list 0 $along]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "  %-6s %4d pins %8.2f to %8.2f on %s" $edge $count $from $to [join $layers {, }]]
}

# Corridor of a lane: the strip beside the channel that its TopMetal1 supply straps leave free
proc corridor {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set channel_side [expr {[$box xMin] < [[$block getDieArea] xMax] / 2 ? "east" : "west"}]
  set free_from [$box xMin]
  set free_to [$box xMax]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "TopMetal1"} continue
      if {$channel_side eq "east"} {
        set free_from [expr {max($free_from, [$rect xMax])}]
      } else {
        set free_to [expr {min($free_to, [$rect xMin])}]
      }
    }
  }
  set clearance [ord::microns_to_dbu 5]
  if {$channel_side eq "east"} {
    set free_from [expr {$free_from + $clearance}]
  } else {
    set free_to [expr {$free_to - $clearance}]
  }
  return [list [microns $free_from] [microns $free_to]]
}

# Channel mouths and lane corridors
set north_channel [list [microns [[[$block findInst u_lane0] getBBox] xMax]] [microns [[[$block findInst u_lane1] getBBox] xMin]]]
set south_channel [list [microns [[[$block findInst u_lane2] getBBox] xMax]] [microns [[[$block findInst u_lane3] getBBox] xMin]]]
set spine [list [microns [[[$block findInst u_lane2] getBBox] yMax]] [microns [[[$block findInst u_lane0] getBBox] yMin]]]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set corridors($lane) [corridor $lane]
  puts [format "Corridor of %s: %.2f to %.2f um" $lane {*}$corridors($lane)]
}

# Memory read return at the north channel's mouth
puts "Pins"
lassign $north_channel left right
place_group [ports mrd_valid mrd_ready mrd_data*] north [expr {$left + 1}] [expr {$right - 1}] {Metal2 Metal4}

# Memory read request and writeback over the corridors of u_lane0 and u_lane1, every other TopMetal1 track
set requests [ports mrq_valid mrq_ready mrq_addr* wb_valid wb_last wb_ready wb_data*]
set split [expr {[llength $requests] / 2 + 1}]
place_group [lrange $requests 0 [expr {$split - 1}]] north {*}$corridors(u_lane0) TopMetal1
place_group [lrange $requests $split end] north {*}$corridors(u_lane1) TopMetal1

# Command and residual on the spine's west end, residual toward the residual buffer row
lassign $spine bottom top
set middle [expr {($bottom + $top) / 2}]
place_group [ports res_valid res_ready res_data*] west [expr {$bottom + 10}] [expr {$middle - 10}] {Metal3 Metal5}
place_group [ports cmd_valid cmd_ready cmd_data*] west [expr {$middle + 10}] [expr {$top - 10}] {Metal3 Metal5}

# Fill the south channel's mouth to about 60% of its Metal2 and Metal4 tracks, clocks first, the rest over the corridors
lassign $south_channel left right
set tracks [expr {int(($right - $left - 2) / 0.48) * 2}]
set south [ports hresetn ahb_h* core_rst_n scan_en test_mode scan_in* scan_out*]
set capacity [expr {int(0.6 * $tracks) - 2}]
set mouth [lrange $south 0 [expr {$capacity - 1}]]
set half [expr {[llength $mouth] / 2}]
set mouth [concat [lrange $mouth 0 [expr {$half - 1}]] core_clk hclk [lrange $mouth $half end]]
set overflow [lrange $south $capacity end]
puts [format "South channel: %d of %d tracks" [llength $mouth] $tracks]
place_group $mouth south [expr {$left + 1}] [expr {$right - 1}] {Metal2 Metal4}
set split [expr {[llength $overflow] / 2}]
place_group [lrange $overflow 0 [expr {$split - 1}]] south {*}$corridors(u_lane2) TopMetal1
place_group [lrange $overflow $split end] south {*}$corridors(u_lane3) TopMetal1

# Check that every port has a pin
set missing 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "  no pin: [$bterm getName]"
    incr missing
  }
}
if {$missing} {
  utl::error FLW 3 "$missing ports have no pin."
}
