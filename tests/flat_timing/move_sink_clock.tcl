# Lane with one register off the clock tree

# Pick the first register on a tree leaf
puts "moved sink: reading $::env(MOVE_ODB)"
read_db $::env(MOVE_ODB)
set block [ord::get_db_block]
set chosen ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {$net ne "NULL" && [string match clknet_* [$net getName]]} {
    set chosen $inst
    break
  }
}
if {$chosen eq ""} {
  error "no register on a clock tree leaf in $::env(MOVE_ODB)"
}

# Move its clock pin to a net of its own
# The new net has no driver, so no clock reaches the register.
set old_net [[$chosen findITerm CLK] getNet]
set new_net [odb::dbNet_create $block moved_sink_clock]
[$chosen findITerm CLK] disconnect
[$chosen findITerm CLK] connect $new_net
puts "moved sink: [$chosen getName]/CLK moved from [$old_net getName] to moved_sink_clock"

# Write the netlist
file mkdir [file dirname $::env(MOVE_NETLIST)]
write_verilog $::env(MOVE_NETLIST)
puts "moved sink: wrote $::env(MOVE_NETLIST)"
