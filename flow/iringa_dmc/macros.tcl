# Lane and SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set halo [ord::microns_to_dbu 20]

proc snap {value} {
  set grid [[[ord::get_db_block] getTech] getManufacturingGrid]
  return [expr {round(double($value) / $grid) * $grid}]
}

proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [snap $x] [snap $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-40s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Put the lanes in the core's corners, their ports facing the spine and their macros outward
set lane_master [[$block findInst u_lane0] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
puts "Lanes"
place_at [$block findInst u_lane0] $core_left [expr {$core_top - $lane_height}] R0
place_at [$block findInst u_lane1] [expr {$core_right - $lane_width}] [expr {$core_top - $lane_height}] MY
place_at [$block findInst u_lane2] $core_left $core_bottom MX
place_at [$block findInst u_lane3] [expr {$core_right - $lane_width}] $core_bottom R180

set channel_left [expr {$core_left + $lane_width}]
set channel_right [expr {$core_right - $lane_width}]
set spine_bottom [expr {$core_bottom + $lane_height}]
set spine_top [expr {$core_top - $lane_height}]
puts [format "Channels %.2f um wide, spine %.2f x %.2f um" \
  [ord::dbu_to_microns [expr {$channel_right - $channel_left}]] \
  [ord::dbu_to_microns [expr {$core_right - $core_left}]] \
  [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]]]
if {$channel_right - $channel_left < [ord::microns_to_dbu 40]} {
  utl::error FLW 1 "The lanes leave less than a 40 um channel."
}

# Find the SRAMs of the residual buffer and of the collector
set residual {}
set collector {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  if {[string match *resid* [$inst getName]]} {
    lappend residual $inst
  } elseif {[string match *collect* [$inst getName]]} {
    lappend collector $inst
  }
}
if {[llength $residual] != 3 || [llength $collector] != 3} {
  utl::error FLW 2 "Expected three residual and three collector SRAMs, found [llength $residual] and [llength $collector]."
}
set residual [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $residual]
set collector [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $collector]

# Stand the rows back to back across the spine's middle, collector north with pins up, residual buffer south with pins down
set sram_master [[lindex $residual 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set middle [expr {($spine_bottom + $spine_top) / 2}]
set collector_bottom [expr {$middle + $halo}]
set residual_bottom [expr {$middle - $halo - $sram_height}]

# Open the gap between the first two columns under the column between the lanes, and 40 um after the second
# The first gap carries the north-south wires and the clock trunk straight through the die; the second holds only
# the two halos, so that the third column stays off the spine's east end.
set gap [ord::microns_to_dbu 40.32]
set columns [list [expr {$channel_left - $sram_width}] $channel_right [expr {$channel_right + $sram_width + $gap}]]
puts "SRAMs"
foreach x $columns sram $collector {
  place_at $sram $x $collector_bottom MX
}
foreach x $columns sram $residual {
  place_at $sram $x $residual_bottom R0
}

# Give each SRAM a 20 um halo, which cuts the rows around it and holds the gaps between columns for wires
foreach sram [concat $collector $residual] {
  odb::dbBox_create $sram $halo $halo $halo $halo
}
set band [expr {$residual_bottom - $spine_bottom}]
puts [format "Bands %.2f um tall, west end %.2f um, east end %.2f um" [ord::dbu_to_microns $band] \
  [ord::dbu_to_microns [expr {[lindex $columns 0] - $core_left}]] \
  [ord::dbu_to_microns [expr {$core_right - [lindex $columns 2] - $sram_width}]]]

# Put the macros' obstructions that their routing copies leave out back as the top's own
source $::env(COMMON_FLOW)/macro_obstructions.tcl
create_macro_obstructions
