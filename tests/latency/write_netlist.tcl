# Interim netlist from a flow database
read_db $::env(LATENCY_ODB)
write_verilog $::env(LATENCY_NETLIST)
puts "latency: wrote $::env(LATENCY_NETLIST) from $::env(LATENCY_ODB)"
