# Interim netlist and parasitics

# Read the database
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
puts "interim: reading $::env(POWER_ODB)"
read_db $::env(POWER_ODB)

# Write the netlist
write_verilog $::env(POWER_NETLIST)
puts "interim: wrote $::env(POWER_NETLIST)"

# Estimate the wires from placement
# The estimate stands in for extraction until the routed 6_final.spef exists.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
puts "interim: wrote placement-estimated parasitics to $::env(POWER_SPEF)"
