# Partition port budgets and pin order

# Record each port's budget as the SDC sets it
proc record_delay {kind arguments} {
  set side both
  if {"-max" in $arguments} { set side max }
  if {"-min" in $arguments} { set side min }
  set ports [lindex $arguments end]
  set value ""
  foreach word [lrange $arguments 0 end-1] {
    if {[string is double -strict $word]} { set value $word }
  }
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    foreach bound [expr {$side eq "both" ? {max min} : [list $side]}] {
      set ::budget($name,$kind,$bound) $value
    }
  }
}
rename set_input_delay project_set_input_delay
rename set_output_delay project_set_output_delay
proc set_input_delay {args} {
  record_delay input $args
  project_set_input_delay {*}$args
}
proc set_output_delay {args} {
  record_delay output $args
  project_set_output_delay {*}$args
}

# Load the partition and its constraints
read_db $::env(PORTS_ODB)
foreach lib $::env(PORTS_LIBS) { read_liberty $lib }
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PORTS_SDC)

# Pin order along each edge
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set distances [list south [expr {$y - [$die yMin] / $unit}] north [expr {[$die yMax] / $unit - $y}] \
    west [expr {$x - [$die xMin] / $unit}] east [expr {[$die xMax] / $unit - $x}]]
  set edge south
  set nearest 1e9
  foreach {name distance} $distances {
    if {$distance < $nearest} { set nearest $distance; set edge $name }
  }
  set along [expr {$edge in {south north} ? $x : $y}]
  lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer]
}

# Write one row per port, edge by edge
set out [open $::env(PORTS_CSV) w]
puts $out "port,direction,edge,position_um,layer,input_max_ns,input_min_ns,output_max_ns,output_min_ns"
set missing 0
foreach row [lsort -real -index 1 [lsort -index 0 $rows]] {
  lassign $row edge along name direction layer
  set values {}
  foreach key {input,max input,min output,max output,min} {
    lappend values [expr {[info exists ::budget($name,$key)] ? $::budget($name,$key) : ""}]
  }
  set timed [expr {[lindex $values 0] ne "" || [lindex $values 2] ne ""}]
  if {!$timed && $name ni $::env(PORTS_CLOCKS)} {
    puts "Ports: $name has no budget"
    incr missing
  }
  puts $out [join [concat [list $name $direction $edge [format %.2f $along] $layer] $values] ,]
}
close $out
puts "Ports: [llength $rows] ports written to $::env(PORTS_CSV)"
if {$missing} { error "Ports: $missing ports without a budget" }
