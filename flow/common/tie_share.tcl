# Tie cell sharing

# Group the tied pins by place
# The floorplan's repair_tie_fanout gives every tied pin a tie cell of its
# own, most of them on the reset pins of flip-flops that have no reset. Once
# global placement has put the pins in place, each tie cell of
# TIE_SHARE_CELLS (cell and port pairs) serves the pins of one patch: at most
# TIE_SHARE_FANOUT pins whose box is at most TIE_SHARE_SPAN um on its longer
# side. A tie net carries a constant, so its fanout holds no timing, and the
# timer leaves it out of the fanout check.
set block [ord::get_db_block]
set share_fanout $::env(TIE_SHARE_FANOUT)
set share_span [ord::microns_to_dbu $::env(TIE_SHARE_SPAN)]

# Split a set of pins until each part fits one tie cell
# Each cut runs across the longer side, at the share that leaves the two
# halves whole multiples of the fanout where it can.
proc tie_share_groups {pins fanout span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $pins]
  if {$count <= $fanout && $width <= $span && $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set parts [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set cut [expr {$count * ($parts / 2) / $parts}]
  return [concat [tie_share_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
    [tie_share_groups [lrange $sorted $cut end] $fanout $span]]
}

foreach {cell_name port_name} $::env(TIE_SHARE_CELLS) {

  # Collect the tie cells and the pins they drive
  # A tie net that reaches a port keeps its own cell.
  set ties {}
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell_name} {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend pins [list $iterm $x $y $inst]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set before [llength $ties]

  # Keep in each group the tie cell nearest its middle, and move the pins to it
  # The kept cell stays where global placement put it, outside the halos.
  foreach group [tie_share_groups $pins $share_fanout $share_span] {
    set count [llength $group]
    set middle_x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / $count}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / $count}]
    set keep ""
    set best 0
    foreach pin $group {
      set tie [lindex $pin 3]
      lassign [$tie getLocation] x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$keep eq "" || $distance < $best} {
        set keep $tie
        set best $distance
      }
    }
    set net [[$keep findITerm $port_name] getNet]
    foreach pin $group {
      set iterm [lindex $pin 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }

  # Remove the tie cells left without pins
  set after 0
  foreach tie $ties {
    set net [[$tie findITerm $port_name] getNet]
    if {[$net getITermCount] > 1} {
      incr after
      continue
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts [format "Ties: %d %s cells for %d pins become %d, %.1f pins a cell" \
    $before $cell_name [llength $pins] $after [expr {double([llength $pins]) / $after}]]
}
