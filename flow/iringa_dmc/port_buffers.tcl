# Buffers at the lanes' outputs and at bare input ports

# A buffer beside each lane output that drives a long top wire
# A lane's output stage is sized for the lane's own output load (20 fF in its
# constraints), and its timing view gives it a transition of 1.14 ns into
# 0.18 pF at the slow corner. The top's wires from the lanes' port edges to
# the collector and the router carry more than that, and the repair at global
# route left them: sign-off read up to 1.76 ns at the lane outputs against the
# 1 ns limit (run T6). A buffer on the top side of the pin takes the wire off
# the lane's stage. MIN_UM is the shortest Manhattan distance from the pin to
# its farthest load that gets one.
proc buffer_lane_outputs {master_name cell min_um} {
  set block [ord::get_db_block]
  set min_dbu [ord::microns_to_dbu $min_um]
  set offset [ord::microns_to_dbu 4.0]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found px py
      if {!$found} continue
      set far 0
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} continue
        lassign [[$load getInst] getLocation] lx ly
        set far [expr {max($far, abs($lx - $px) + abs($ly - $py))}]
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found lx ly
        set far [expr {max($far, abs($lx - $px) + abs($ly - $py))}]
      }
      if {$far < $min_dbu} continue
      # Just outside the lane's port edge, in front of the pin
      if {abs($py - [$box yMin]) < abs($py - [$box yMax])} {
        set by [expr {[$box yMin] - $offset}]
      } else {
        set by [expr {[$box yMax] + $offset}]
      }
      set name lane_out_buf_[incr count]
      insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name \
        -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $by]]
    }
  }
  puts "Port buffers: $count lane outputs buffered with $cell"
  return $count
}

# A buffer at each data input port that meets logic directly
# The flow's port buffers come from buffer_ports at placement, and a later
# repair can take one out: scan_in[11] met its first flop's scan input with
# no buffer in run T6, which sign-off's electrical check fails.
proc buffer_bare_inputs {cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name in {core_clk hclk}} continue
    set bare 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![string match "sg13g2_buf_*" [$master getName]] && ![string match "sg13g2_dlygate*" [$master getName]]} { set bare 1 }
    }
    if {!$bare} continue
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name input_buf_[incr count] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "Port buffers: $name buffered"
  }
  puts "Port buffers: $count bare inputs buffered with $cell"
  return $count
}
