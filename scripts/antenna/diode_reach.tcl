# Distance from each guarded pin to the nearest diode on its net
# Reads REACH_ODB and lists, for the inputs of the masters in
# ANTENNA_BLOCKS and ANTENNA_INPUT_BLOCKS and for the gates that an
# ANTENNA_BLOCKS output drives, the Manhattan distance in um from the pin to
# the nearest antenna cell on the same net. Fails when a pin has none, or
# none within REACH_LIMIT um.
read_db $::env(REACH_ODB)
set block [ord::get_db_block]
set limit $::env(REACH_LIMIT)
set blocks $::env(ANTENNA_BLOCKS)
set input_blocks $::env(ANTENNA_INPUT_BLOCKS)
set skip [concat $blocks $input_blocks]

proc nearest_diode {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    lassign [$iterm getAvgXY] found dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $d < $best} { set best $d }
  }
  return $best
}

set pins 0
set worst 0
set worst_pin ""
set missing {}
set far {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set whole [expr {$master in $blocks}]
  if {!$whole && $master ni $input_blocks} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set guarded {}
    if {[$iterm isInputSignal]} {
      lappend guarded $iterm
    } elseif {$whole && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set load_master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$load_master getType] eq "CORE_ANTENNACELL"
            || [$load_master getName] in $skip} continue
        lappend guarded $load
      }
    }
    foreach pin $guarded {
      incr pins
      lassign [$pin getAvgXY] found x y
      set d [nearest_diode $net $x $y]
      set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      if {$d < 0} {
        lappend missing $name
        continue
      }
      set um [ord::dbu_to_microns $d]
      if {$um > $worst} { set worst $um; set worst_pin $name }
      if {$um > $limit} { lappend far "$name [format %.1f $um]" }
    }
  }
}
puts "diode reach: $pins guarded pins, nearest diode at most [format %.1f $worst] um ($worst_pin)"
puts "diode reach: [llength $missing] pins without a diode on their net, [llength $far] farther than $limit um"
foreach name [lrange $missing 0 19] { puts "  no diode: $name" }
foreach item [lrange $far 0 19] { puts "  far: $item um" }
if {$pins == 0} {
  puts "DIODE REACH FAIL: no guarded pins found"
  exit 1
}
if {[llength $missing] || [llength $far]} {
  puts "DIODE REACH FAIL"
  exit 1
}
puts "DIODE REACH PASS"
