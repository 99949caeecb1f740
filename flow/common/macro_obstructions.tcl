# Macro obstructions of the level

# Read one layer's obstructions of a master from its LEF
proc macro_obstruction_rects {lef master_name layer_name} {
  set in [open $lef]
  set in_macro 0
  set in_obs 0
  set on_layer 0
  set rects {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} { set in_macro [expr {$name eq $master_name}] }
    if {!$in_macro} continue
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1; continue }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set on_layer 0; continue }
    if {!$in_obs} continue
    if {[regexp {^\s*LAYER\s+(\S+)(\s+SPACING\s+\S+)?\s*;} $line -> layer]} { set on_layer [expr {$layer eq $layer_name}]; continue }
    if {!$on_layer} continue
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      close $in
      utl::error FLW 30 "Unparsed obstruction line in $lef: $line"
    }
    lappend rects [list $x0 $y0 $x1 $y1]
  }
  close $in
  return $rects
}

# Create them under every instance of the master, in its orientation
# MACRO_OBSTRUCTIONS lists master, layer and source LEF in turn. The shapes
# stand in for those that the level's routing copy of the LEF leaves out.
proc create_macro_obstructions {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  foreach {master_name layer_name lef} $::env(MACRO_OBSTRUCTIONS) {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { utl::error FLW 31 "No layer $layer_name." }
    set rects [macro_obstruction_rects $lef $master_name $layer_name]
    if {![llength $rects]} { utl::error FLW 32 "$lef has no $layer_name obstruction for $master_name." }
    set instances 0
    set created 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        utl::error FLW 33 "[$inst getName] is not placed."
      }
      set box [$inst getBBox]
      set bx0 [$box xMin]
      set by0 [$box yMin]
      set bx1 [$box xMax]
      set by1 [$box yMax]
      set orient [$inst getOrient]
      foreach rect $rects {
        lassign [lmap v $rect {ord::microns_to_dbu $v}] x0 y0 x1 y1
        switch $orient {
          R0 { set r [list [expr {$bx0 + $x0}] [expr {$by0 + $y0}] [expr {$bx0 + $x1}] [expr {$by0 + $y1}]] }
          MY { set r [list [expr {$bx1 - $x1}] [expr {$by0 + $y0}] [expr {$bx1 - $x0}] [expr {$by0 + $y1}]] }
          MX { set r [list [expr {$bx0 + $x0}] [expr {$by1 - $y1}] [expr {$bx0 + $x1}] [expr {$by1 - $y0}]] }
          R180 { set r [list [expr {$bx1 - $x1}] [expr {$by1 - $y1}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]] }
          default { utl::error FLW 34 "[$inst getName] has orientation $orient, which the hook does not map." }
        }
        odb::dbObstruction_create $block $layer {*}$r
        incr created
      }
      incr instances
    }
    if {!$instances} { utl::error FLW 35 "No instance of $master_name." }
    puts [format "Macro obstructions: %d %s shapes of %s under %d instances" $created $layer_name $master_name $instances]
  }
}

# Move the shapes back into the masters
# The final database must carry the masters as their hand-off LEF has them,
# so once routing is done the shapes that the floorplan made the level's own
# go back into the master and leave the block.
proc restore_macro_obstructions {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  foreach {master_name layer_name lef} $::env(MACRO_OBSTRUCTIONS) {
    set layer [$tech findLayer $layer_name]
    set master [[ord::get_db] findMaster $master_name]
    set rects [macro_obstruction_rects $lef $master_name $layer_name]
    set boxes {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $master} {
        lappend boxes [$inst getBBox]
      }
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} continue
      foreach lane $boxes {
        if {[$box xMin] >= [$lane xMin] && [$box xMax] <= [$lane xMax] &&
            [$box yMin] >= [$lane yMin] && [$box yMax] <= [$lane yMax]} {
          odb::dbObstruction_destroy $obstruction
          incr removed
          break
        }
      }
    }
    if {$removed != [llength $rects] * [llength $boxes]} {
      utl::error FLW 36 "Removed $removed $layer_name obstructions over $master_name, expected [expr {[llength $rects] * [llength $boxes]}]."
    }
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        utl::error FLW 37 "$master_name already has $layer_name obstructions."
      }
    }
    foreach rect $rects {
      lassign [lmap value $rect {ord::microns_to_dbu $value}] x0 y0 x1 y1
      odb::dbBox_create $master $layer $x0 $y0 $x1 $y1
    }
    puts [format "Macro obstructions: %d %s shapes back in %s, %d taken from the block" \
      [llength $rects] $layer_name $master_name $removed]
  }
}
