# Top hook before the clock tree

# Detach the memory clocks
# The tree builder would put the six memories on the macro tree with the
# lanes, clocked apart from the registers that write and read them.
# post_cts.tcl hangs them on the register tree once it is built.
set ::top_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin_name {A_CLK B_CLK} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ::top_memory_clocks [list [$inst getName] $pin_name [$net getName]]
    $pin disconnect
    puts "Pre-CTS: detached [$inst getName]/$pin_name from [$net getName]"
  }
}
