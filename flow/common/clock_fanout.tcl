# Clock fan-out repair

# Split clock nets over the kit's fanout limit
# The tree builder left root buffers driving 16 sinks at the top (run T11),
# and the kit's limit of 8 holds for clock nets too. Each such net's sinks
# are cut, in order of x, into groups of at most the limit, and each group
# gets an sg13g2_buf_16 at its centre, so that every sink of the net gains
# the same one stage.
proc clock_fanout_split {limit prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set driver_master [[$inst getMaster] getName]
    set is_buffer [expr {[regexp {^sg13g2_buf_[0-9]+$} $driver_master] && [string match clk* [$inst getName]]}]
    if {!$is_buffer && ![string match sg13g2_*lgcp* $driver_master]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] > $limit} { lappend nets [list $net $sinks] }
  }
  set added 0
  foreach item $nets {
    lassign $item net sinks
    set placed {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $x $y $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {int(ceil([llength $placed] / double($limit)))}]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      # A later ECO round finds the earlier rounds' names taken
      set index $added
      while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
        incr index
      }
      set name ${prefix}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      $group_net setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry x y iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts "Clock fan-out: [$net getName] split into $groups groups of its [llength $sinks] sinks"
  }
  return $added
}
