# Top-level power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line a TopMetal1 pair up with the channels, so that their repeaters have supply
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set channel_left [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] xMax]]
set channel_right [ord::dbu_to_microns [[[$block findInst u_lane1] getBBox] xMin]]
set strap_width 3.0
set strap_spacing 10.0
set strap_pitch 75.6
set pair [expr {2 * $strap_width + $strap_spacing}]
set channel_middle [expr {($channel_left + $channel_right) / 2}]
set strap_offset [expr {fmod($channel_middle - $pair / 2 - $core_left, $strap_pitch)}]
puts [format "TopMetal1 pairs every %.2f um from %.2f um, one centered on the channels at %.2f um" \
  $strap_pitch $strap_offset $channel_middle]

# Core grid: rails, TopMetal1 over the spine and channels, TopMetal2 over everything
# TopMetal1 stops at the core edge: a strap run out to the die edge becomes a
# TopMetal1 pin there, which is left on nothing once the lanes are cut out.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes: TopMetal2 onto their TopMetal1 supply pins
define_pdn_grid -name lanes -macro -cells dmc_lane -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 across their upright Metal4 supply pins, up to TopMetal1
define_pdn_grid -name srams -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -halo 20 -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
