# Retired ECO edit: a buffer beside each load pin whose driver has no larger size
# Not part of the build or of CI. The ECO rounds of flow/common/eco_edits.tcl
# ran it at commit a926d16 and earlier, sourced after the drivers' sizing
# (it needs eco_next_size from there and FLOW_VARIANT from the round). The
# rounds now buffer such a driver beside itself instead
# (eco_buffer_unsizable_drivers), since a buffer beside the load leaves the
# long wire on the weak driver and the slew limit on the new buffer's input.

# Buffer the load pins that sizing cannot mend
# A driver with no larger size of its function keeps its loads over their
# limits: run R6's lane ended its three rounds with a memory's data pin
# (banks/bank[1].macro A_DIN[47]) at 0.658 ns of slew against its 0.5952 ns,
# driven by a hold delay cell (sg13g2_dlygate4sd3_1) about 400 um away, and
# the slew repair that follows, on placement estimates, saw nothing to
# mend. Each such load pin gets an sg13g2_buf_4 beside it, which then drives
# only that pin; the delay cell keeps its wire and gains a little delay.
proc eco_buffer_unsizable_loads {} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set loads {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 3
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "input"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {![string match sg13g2_* $master] || [string match *lgcp* $master]} continue
      if {[eco_next_size $master] ne ""} continue
      lappend loads [get_property $pin full_name]
    }
  }
  set count 0
  set round $::env(FLOW_VARIANT)
  foreach name [lsort -unique $loads] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "eco: no place for $name"
    }
    incr count
    insert_buffer -load_pins [list $name] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name eco_load_buffer_${round}_$count -net_name eco_load_net_${round}_$count
    puts "eco: $name buffered, its driver has no larger size"
  }
  puts "eco: $count load pins buffered where sizing could not mend their driver"
}
eco_buffer_unsizable_loads
