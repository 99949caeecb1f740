# Lane power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Corridor along the east edge
# The top routes over the lane's inner 320 um on TopMetal1, so no TopMetal1
# strap may stand there. Metal4 straps take the rails up to Metal5 straps,
# which reach the TopMetal1 straps west of the corridor.
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set corridor [expr {$core_width - $::env(CORRIDOR_WIDTH)}]
puts "Power grid: corridor from [expr {[ord::dbu_to_microns [$core xMin]] + $corridor}] um to the east edge"

# Strap counts west and east of the corridor's edge
set top_pitch 75.6
set top_width 2.2
set top_offset 13.6
set top_pairs [expr {int(($corridor - $top_offset - $top_pitch / 2 - $top_width) / $top_pitch) + 1}]
set corridor_pitch 50.4
set corridor_width 1.0
set corridor_offset [expr {$corridor + 10.0}]
set corridor_pairs [expr {int(($core_width - $corridor_offset - $corridor_pitch / 2 - $corridor_width) / $corridor_pitch) + 1}]
puts "Power grid: $top_pairs TopMetal1 pairs, $corridor_pairs Metal4 pairs in the corridor"

# Standard-cell grid
# TopMetal1 straps are the lane's supply pins; the top joins them from
# TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $corridor_width -pitch $corridor_pitch \
  -offset $corridor_offset -number_of_straps $corridor_pairs
# Metal5 straps lie mid-row, 14 rows apart, so that none covers a Metal1 rail
# of the other net, whose stacked vias up to TopMetal1 would then be dropped
# along the whole rail.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 52.92 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset $top_offset -number_of_straps $top_pairs
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory grid
# The memories' supply pins run upright on Metal4; VDD! covers only the bottom
# 39 um and VDDARRAY! the rest, so Metal5 straps cross them every 15 um.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width 1.8 -pitch 15.12 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
