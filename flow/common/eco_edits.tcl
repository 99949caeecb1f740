# Edits of an ECO round, before its slew repair

# Why sizing first
# A round reads sign-off's parasitics, which hold only for nets whose pins
# stay as they are. Resizing a cell keeps every net, so the timer still sees
# each wire; a new buffer splits a net, and both halves are then timed
# without wires until the round's extraction. In run T9 the round's wire
# buffers, timed so, drove up to 499 fF when routed and lost 0.53 ns of
# setup. So slew and setup are repaired by sizing before anything is
# buffered, and the buffering repairs that follow see only what sizing
# could not mend.

source $::env(ECO_CLOCK_TCL)

# Upsize the drivers of nets over a slew or capacitance limit
# A load pin over the limit upsizes its net's driver; a driver over it is
# upsized itself. A cell goes to the next drive strength of the same
# function that the kit has, up to three times.
proc eco_next_size {master} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> stem drive]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet */${stem}_*] {
    set name [get_property $cell name]
    if {![regexp "^${stem}_(\[0-9\]+)\$" $name -> size]} continue
    if {$size > $drive && ($best eq "" || $size < [lindex $best 0])} {
      set best [list $size $name]
    }
  }
  return [lindex $best 1]
}

proc eco_violating_drivers {} {
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 3
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        # A port: its net's driver inside
        if {![llength [get_ports -quiet $name]]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"] {
          lappend drivers [get_property $driver full_name]
        }
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_property $pin full_name]
      } else {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
          lappend drivers [get_property $driver full_name]
        }
      }
    }
  }
  return [lsort -unique $drivers]
}

set upsized 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  foreach driver [eco_violating_drivers] {
    set cell [get_cells -quiet -of_objects [get_pins $driver]]
    if {![llength $cell]} continue
    set master [get_property $cell ref_name]
    # Clock gates are the clock edits' own; macros and the lanes have no
    # sizes. A scan flip-flop goes to the larger scan flip-flop.
    if {[string match *lgcp* $master] || ![string match sg13g2_* $master]} continue
    set larger [eco_next_size $master]
    if {$larger eq ""} continue
    replace_cell $cell $larger
    incr changed
  }
  puts "eco: sizing pass $pass upsized $changed drivers of nets over a slew or capacitance limit"
  incr upsized $changed
  if {!$changed} break
}
puts "eco: $upsized drivers upsized for slew and capacitance"

# Buffer the drivers that sizing cannot mend
# A driver with no larger size of its function keeps its loads over their
# limits. Such a net gets an sg13g2_buf_8 beside its driver, which then
# drives every load: the weak driver sees a short wire, and the buffer,
# which has larger sizes for later rounds, the long one. A buffer beside a
# load over the limit mends only that pin, and only where the pin's own
# limit is the tighter one: in run R11 the top's rounds so buffered six
# loads of u_core_registers/_0383_, an sg13g2_nor2_2 (the kit's largest
# nor2) whose loads spread over 540 um; the nor2 kept the long wire, and the
# new buffers' inputs read up to 1.21 ns against the 1 ns limit at sign-off.
# Nets with a port, and clock nets, are left to the slew repair and the
# clock edits.
proc eco_buffer_unsizable_drivers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set nets [dict create]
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
      set master_name [get_property [get_cells -of_objects $driver] ref_name]
      if {![string match sg13g2_* $master_name] || [string match *lgcp* $master_name]} continue
      if {[eco_next_size $master_name] ne ""} continue
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      dict lappend nets [[$iterm getNet] getName] [get_property $pin full_name]
    }
  }
  set count 0
  set round $::env(FLOW_VARIANT)
  dict for {net_name pins} $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [eco_clock_leaf_p $net]} {
      puts "eco: $net_name over a limit, left to the slew repair (a port's or a clock net)"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      error "eco: no place for the driver of $net_name"
    }
    incr count
    set name eco_driver_buffer_${round}_$count
    set buffer [odb::dbInst_create $block $master $name]
    set load_net [odb::dbNet_create $block eco_driver_net_${round}_$count]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $load_net
      incr loads
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: $name beside [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName], no larger size) drives its $loads loads; over a limit: [join [lsort -unique $pins] { }]"
  }
  puts "eco: $count drivers buffered where sizing could not mend them"
}
eco_buffer_unsizable_drivers
report_check_types -max_slew -max_capacitance -violators -digits 3

# Setup by sizing alone
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
report_worst_slack -max -digits 3

# Hold
# Delay cells go in next to the late-clocked registers' inputs, on paths
# with ECO_HOLD_SETUP_GUARD of setup slack to spare. A rebuilt lane's round
# whose hold repair kept no such guard lost 0.53 ns of setup once routed,
# on fan-out nets that its delay cells had loaded.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_GUARD) -verbose
report_worst_slack -min -digits 3

# Setup by sizing again, after the delay cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
report_worst_slack -max -digits 3

# Keep the round's slew repair off wire length
# The round's repair_design split long nets by their estimated length even
# where sign-off's wires met the limits, and timed the new halves without
# wires: on run T10 such a round left an sg13g2_buf_1 (wire30231) driving
# 334 fF at 2.1 ns of slew. With a wire length beyond the die, it buffers
# only nets over a slew, capacitance or fanout limit. Its margins, which
# allow for placement estimates, are dropped as well, since the round times
# on sign-off's wires: with the flow's 20% it buffered 33 nets of a rebuilt
# lane that met the limits, and lost 0.62 ns of setup once routed.
#
# Its trees come from placement, in every round
# repair_timing switches the parasitics source to the detailed routes when
# it runs on a routed database, which the second round's start is once its
# clock edits change nothing. repair_design then builds each tree from the
# global router's routes, which after -start_incremental exist only for the
# nets that the router has routed itself, and stops on RSZ-0074 at the
# first net with loads outside its driver's gcell (run T12's second round).
# The first round's trees come from placement, since its clock edits leave
# the database unrouted; setting the source keeps both rounds alike.
#
# Its new buffers are sized on placement estimates
# The buffers that repair_design adds come as sg13g2_buf_1 where the timer,
# seeing their new nets without wires, finds that enough. Routed, such a
# buffer drives the wire as well: in run L9's first round fanout19285
# drove 8 loads and 205 fF at 1.29 ns of slew and lost 1.24 ns of setup on
# the multiplier array's operand path; in the release run's first top round
# fanout30370 drove 253 fF at 1.30 ns, and setup went from -0.394 to
# -2.029 ns. After the repair, the round estimates every net's wires from
# placement (nothing timing-driven follows in the round) and upsizes each
# new buffer whose output slew is over ECO_NEW_BUFFER_SLEW, a step of drive
# strength at a time.
rename repair_design eco_stock_repair_design
proc repair_design {args} {
  est::set_parasitics_src placement
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  eco_stock_repair_design {*}$args -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) -slew_margin 0 -cap_margin 0
  eco_size_new_buffers $before
}

proc eco_pin_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  return $slew
}

proc eco_size_new_buffers {before} {
  set target $::env(ECO_NEW_BUFFER_SLEW)
  estimate_parasitics -placement
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend new [$inst getName]
  }
  puts "eco: [llength $new] buffers added by the slew repair"
  set upsized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set changed 0
    foreach name $new {
      set cell [get_cells $name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set slew [eco_pin_slew $output]
      if {$slew <= $target} continue
      set master [get_property $cell ref_name]
      set larger [eco_next_size $master]
      if {$larger eq ""} continue
      puts [format "eco: %s %s drives %.3f ns of slew, now %s" $name $master $slew $larger]
      replace_cell $cell $larger
      incr changed
    }
    incr upsized $changed
    if {!$changed} break
  }
  set worst 0.0
  foreach name $new {
    set slew [eco_pin_slew [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
    if {$slew > $worst} { set worst $slew }
  }
  puts [format "eco: %d upsizes of new buffers; worst new buffer output slew %.3f ns on placement estimates" $upsized $worst]
}
