# Timing netlist from a database

# Read the slow corner's Liberty for the estimate
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set spef [expr {[info exists ::env(NETLIST_SPEF)] ? $::env(NETLIST_SPEF) : ""}]
if {$spef ne ""} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
}

# Write the netlist without fill cells
# The flow's 6_final.v leaves out every physical-only cell, antenna diodes
# too, and the SPEF's RC trees that pass through a diode's pin then break.
# This netlist keeps the diodes.
if {![file exists $::env(NETLIST_ODB)]} {
  error "missing database '$::env(NETLIST_ODB)'"
}
puts "netlist: reading $::env(NETLIST_ODB)"
read_db $::env(NETLIST_ODB)
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller]} {
      lappend fillers [$master getName]
    }
  }
}
file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog -remove_cells $fillers $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE)"

# Write the placement estimate of the parasitics
# Its first line says so, and the flat scripts mark their figures as
# estimates when they find it.
if {$spef ne ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $spef.body
  set output [open $spef w]
  puts $output "// Parasitics estimated from placement of $::env(NETLIST_ODB)"
  set input [open $spef.body]
  fcopy $input $output
  close $input
  close $output
  file delete $spef.body
  puts "netlist: wrote $spef, parasitics estimated from placement"
}
