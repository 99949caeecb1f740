# Interim netlist from a database

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "Netlist: $::env(SCAN_NETLIST) written from $::env(SCAN_ODB)"
