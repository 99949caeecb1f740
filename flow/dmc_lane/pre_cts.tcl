# Lane hook before the clock tree

# Detach the memory clocks
# The tree builder would put the memories on a macro tree of their own, clocked
# apart from the registers that write and read them. post_cts.tcl hangs them
# on the register tree once it is built.
set ::lane_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::lane_memory_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
  puts "Pre-CTS: detached [$inst getName]/A_CLK from [$net getName]"
}
