# Routed length of each net by layer

foreach name {RC_ODB RC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_correlation: $name is not set"
  }
}
if {![file isfile $::env(RC_ODB)]} {
  error "rc_correlation: no file $::env(RC_ODB)"
}
read_db $::env(RC_ODB)

# Pick the layers above the contacts
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0 || ([$layer getType] eq "CUT" && $layers ne "")} {
    lappend layers $layer
  }
}

# Write lengths in um and cut counts
set stream [open $::env(RC_OUT).part w]
puts $stream [join [concat net kind [lmap layer $layers { $layer getName }]] ,]
set written 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set lengths [drt::route_layer_lengths [$net getWire]]
  set row [list [$net getName] [string tolower [$net getSigType]]]
  foreach layer $layers {
    set value [lindex $lengths [$layer getNumber]]
    lappend row [expr {[$layer getType] eq "CUT" ? $value : [ord::dbu_to_microns $value]}]
  }
  puts $stream [join $row ,]
  incr written
}
puts $stream "# complete nets $written"
close $stream
file rename -force $::env(RC_OUT).part $::env(RC_OUT)
puts "rc_correlation: $written routed nets written to $::env(RC_OUT)"
