# Window power at one corner

# Collect the corner's libraries
set corner $::env(POWER_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Stop on a missing input
foreach file [concat $libraries [list $::env(POWER_LANE_NETLIST) $::env(POWER_TOP_NETLIST) \
    $::env(POWER_LANE_SPEF) $::env(POWER_TOP_SPEF) $::env(POWER_ACTIVITY_TCL)]] {
  if {![file isfile $file]} {
    puts "power: FAIL, no $file"
    exit 1
  }
}

# Read the libraries
puts "power: corner $corner"
foreach library $libraries {
  puts "power: liberty $library"
  read_liberty $library
}

# Link both levels
puts "power: lane netlist $::env(POWER_LANE_NETLIST)"
read_verilog $::env(POWER_LANE_NETLIST)
puts "power: top netlist $::env(POWER_TOP_NETLIST)"
read_verilog $::env(POWER_TOP_NETLIST)
link_design iringa_dmc

# Clocks of the simulation
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_propagated_clock [all_clocks]

# Parasitics of each level
puts "power: top parasitics $::env(POWER_TOP_SPEF)"
read_spef $::env(POWER_TOP_SPEF)
set lanes [get_cells -filter "ref_name == dmc_lane" *]
foreach lane $lanes {
  puts "power: [get_full_name $lane] parasitics $::env(POWER_LANE_SPEF)"
  read_spef -path [get_full_name $lane] $::env(POWER_LANE_SPEF)
}
report_parasitic_annotation > $::env(POWER_REPORT).parasitics

# Annotate the window
puts "power: activity $::env(POWER_ACTIVITY_TCL)"
source $::env(POWER_ACTIVITY_TCL)
report_activity_annotation -report_unannotated > $::env(POWER_REPORT).annotation

# Report the design and each lane
report_power -digits 6 > $::env(POWER_REPORT)
report_power -digits 6 -instances $lanes > $::env(POWER_REPORT).lanes
puts "power: reports in $::env(POWER_REPORT)"
