# Clock sink moved off the tree

# Read the database
puts "moved sink: reading $::env(MOVE_ODB)"
read_db $::env(MOVE_ODB)
set block [ord::get_db_block]

# Pick the sink
# MOVE_PIN names an instance and its clock pin, such as u_lane2/core_clk.
# Without it the first register on a tree leaf is taken.
set chosen ""
if {[info exists ::env(MOVE_PIN)] && $::env(MOVE_PIN) ne ""} {
  regexp {^(.*)/([^/]+)$} $::env(MOVE_PIN) -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "no pin $::env(MOVE_PIN) in $::env(MOVE_ODB)"
  }
  set chosen [$inst findITerm $pin_name]
} else {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net ne "NULL" && [string match clknet_* [$net getName]]} {
      set chosen $clock_pin
      break
    }
  }
}
if {$chosen eq ""} {
  error "no register on a clock tree leaf in $::env(MOVE_ODB)"
}

# Move its clock pin to a net of its own
# The new net has no driver, so no clock reaches the sink.
set old_net [$chosen getNet]
set new_net [odb::dbNet_create $block moved_sink_clock]
$chosen disconnect
$chosen connect $new_net
puts "moved sink: [[$chosen getInst] getName]/[[$chosen getMTerm] getName] moved from [$old_net getName] to moved_sink_clock"

# Write the database
file mkdir [file dirname $::env(MOVE_ODB_OUT)]
write_db $::env(MOVE_ODB_OUT)
puts "moved sink: wrote $::env(MOVE_ODB_OUT)"
