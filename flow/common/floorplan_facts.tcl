# Floorplan facts for the checker

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
  return "\[[join $items ,]\]"
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]:$value"
  }
  return "{[join $fields ,]}"
}

proc json_strings {items} {
  return [json_list [lmap item $items {json_string $item}]]
}

proc microns {dbu} {
  return [format %.4f [ord::dbu_to_microns $dbu]]
}

proc box_microns {box} {
  return [json_list [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]]
}

# Cells through which a scan path is traced back
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

# Driver of a net, traced back through buffers: a port or an instance
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return "port:[$term getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return "inst:[$inst getName]"
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "none"
}

# Design and libraries
# FACTS_ODB with the Liberty of each corner in CORNERS; the facts go to
# FACTS_JSON for scripts/check_floorplan.py.
puts "Facts: reading $::env(FACTS_ODB)"
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set facts {}

# Constraints as read
# Read the SDC afresh: a name that matches nothing only shows as a warning
# while it is read, and the stage's SDC copy has already dropped it.
# with_output_to_variable runs its body in a scope of its own, so the body
# reaches its inputs as globals.
set sdc_log ""
foreach ::sdc_file $::env(FACTS_SDC) {
  with_output_to_variable text { read_sdc $::sdc_file }
  append sdc_log $text
}
set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {not found}]
with_output_to_variable setup_log { check_setup -verbose }
set setup_lines [lsearch -all -inline -regexp [split $setup_log \n] {\S}]
lappend facts constraints [json_object [list \
  unmatched [json_strings $unmatched] \
  check_setup [json_strings $setup_lines]]]

# Outline
lappend facts design [json_string [$block getName]]
lappend facts die [box_microns [$block getDieArea]]
lappend facts core [box_microns [$block getCoreArea]]
lappend facts manufacturing_grid [microns [$tech getManufacturingGrid]]

# Instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set unconnected_supplies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [json_object [list \
      name [json_string [$inst getName]] \
      master [json_string [$master getName]] \
      orient [json_string [$inst getOrient]] \
      status [json_string [$inst getPlacementStatus]] \
      origin [json_list [lmap value [$inst getLocation] {microns $value}]] \
      box [box_microns [$inst getBBox]]]]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells [box_microns [$inst getBBox]]
  }
}
puts "Facts: [llength $cells] cells, [llength $macros] macros"
lappend facts macros [json_list $macros]
lappend facts cells [json_list $cells]
lappend facts cell_area [format %.2f $cell_area]
lappend facts macro_area [format %.2f $macro_area]
lappend facts unconnected_supplies [json_strings $unconnected_supplies]

# Rows
set rows {}
foreach row [$block getRows] {
  lappend rows [box_microns [$row getBBox]]
}
lappend facts rows [json_list $rows]

# Ports
set ports {}
foreach term [$block getBTerms] {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [json_object [list layer [json_string [[$box getTechLayer] getName]] box [box_microns $box]]]
    }
  }
  lappend ports [json_object [list \
    name [json_string [$term getName]] \
    direction [json_string [$term getIoType]] \
    use [json_string [$term getSigType]] \
    shapes [json_list $shapes]]]
}
lappend facts ports [json_list $ports]

# Scan flip-flops
# Each flop's SCD and SCE sources, each clock gate's SCE source and each
# output port's source, traced back through buffers. A synchronizer's first stage feeds one scan flop's D and
# nothing else but scan data.
set flops {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  set first_stage false
  if {$q_net ne "NULL" && [$q_net getBTermCount] == 0} {
    set loads {}
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
        && [[[lindex $loads 0] getInst] findITerm SCD] ne "NULL"} {
      set first_stage true
    }
  }
  lappend flops [json_object [list \
    name [json_string [$inst getName]] \
    source [json_string [scan_source [$scan_data getNet]]] \
    enable [json_string [scan_source [[$inst findITerm SCE] getNet]]] \
    first_stage $first_stage]]
}
set clock_gates {}
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {$test_enable ne "NULL" && [$inst findITerm SCD] eq "NULL"} {
    lappend clock_gates [$inst getName] [json_string [scan_source [$test_enable getNet]]]
  }
}
lappend facts clock_gates [json_object $clock_gates]
set scan_outputs {}
foreach term [$block getBTerms] {
  if {[$term getIoType] eq "OUTPUT"} {
    lappend scan_outputs [$term getName] [json_string [scan_source [$term getNet]]]
  }
}
lappend facts scan_flops [json_list $flops]
lappend facts output_sources [json_object $scan_outputs]

# Tracks
set tracks {}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  set pitches {}
  foreach axis {X Y} {
    set patterns {}
    for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
      lassign [$grid getGridPattern$axis $index] origin count step
      lappend patterns [json_list [list [microns $origin] $count [microns $step]]]
    }
    lappend pitches [string tolower $axis] [json_list $patterns]
  }
  lappend tracks $layer [json_object $pitches]
}
lappend facts tracks [json_object $tracks]

# Flow settings recorded in the database
set settings {}
foreach property [odb::dbProperty_getProperties $block] {
  set name [$property getName]
  if {[string match flow.* $name]} {
    lappend settings [string range $name 5 end] [json_string [[odb::dbStringProperty_find $block $name] getValue]]
  }
}
lappend facts settings [json_object $settings]

# Supply grid
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set layers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict lappend layers [[$box getTechLayer] getName] [box_microns $box]
      }
    }
  }
  set grid_log {}
  foreach ::grid_mode {-floorplanning {}} {
    set ::grid_net $name
    with_output_to_variable text {
      set ::grid_failed [catch {check_power_grid -net $::grid_net {*}$::grid_mode} ::grid_error]
    }
    if {$::grid_failed} {
      append text "\n$::grid_error"
    }
    set problems [lsearch -all -inline -regexp [split $text \n] {\S}]
    lappend grid_log [expr {$::grid_mode eq "" ? "cells" : "grid"}] [json_strings [lrange $problems 0 19]]
  }
  set straps {}
  dict for {layer boxes} $layers {
    lappend straps $layer [json_list $boxes]
  }
  lappend supplies $name [json_object [list \
    type [json_string [$net getSigType]] \
    shapes [json_object $straps] \
    check_power_grid [json_object $grid_log]]]
}
lappend facts supplies [json_object $supplies]

# Write
set out [open $::env(FACTS_JSON) w]
puts $out [json_object $facts]
close $out
puts "Facts: written to $::env(FACTS_JSON)"
