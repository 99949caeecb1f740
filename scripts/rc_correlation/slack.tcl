# Endpoint slack at one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_correlation: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "rc_correlation: no file $path"
  }
  return [file normalize $path]
}

set corner [setting RC_CORNER]
set parasitics [setting RC_SOURCE]
set root [file normalize [setting RC_ROOT]]
set odb [need_file [setting RC_ODB]]
set result [setting RC_OUT]
set sdc_files {}
foreach file [setting RC_SDC] {
  lappend sdc_files [need_file [file join $root $file]]
}
set libs {}
foreach lib [setting RC_LIBS] {
  lappend libs [need_file $lib]
}

# Read the design
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $odb

# Prepare the parasitics
# The flow's global route leaves its guides in the database, and the
# estimate reads them there. read_guides must not be used: on the lane it
# left nets of 40 fF with no wire capacitance (GRT-0008). A database without
# guides, or RC_PLACEMENT=1, gives the estimate from placement.
switch $parasitics {
  estimate {
    set rc_settings [need_file [setting RC_SETTINGS]]
    puts "rc_correlation: $corner corner, parasitics estimated with $rc_settings"
    source $rc_settings
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]] > 0} {
        incr guided
      }
    }
    set placement [expr {[info exists ::env(RC_PLACEMENT)] && $::env(RC_PLACEMENT) eq "1"}]
    set estimate [expr {$guided > 0 && !$placement ? "-global_routing" : "-placement"}]
    puts "rc_correlation: $guided nets with guides, estimate_parasitics $estimate"
  }
  spef {
    set spef [need_file [setting RC_SPEF]]
    set divider /
    set stream [open $spef]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
      if {[string match "\*D_NET*" $line]} break
    }
    close $stream
    puts "rc_correlation: $corner corner, parasitics from $spef"
    set estimate none
  }
  default {
    error "rc_correlation: RC_SOURCE is $parasitics, expected estimate or spef"
  }
}

# Match sign-off's names
# Under a kept module the clock tree builder escapes the slashes of the names
# it makes, and sign-off's extraction writes every name with plain slashes.
# Where plain slashes are in use, the escaped ones are made plain here too,
# so that every session names each endpoint alike.
set block [ord::get_db_block]
set named [concat [$block getInsts] [$block getNets]]
set plain_in_use 0
foreach object $named {
  if {[regexp {(^|[^\\])/} [$object getName]]} {
    set plain_in_use 1
    break
  }
}
set renamed 0
if {$plain_in_use} {
  foreach object $named {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
}
puts "rc_correlation: $renamed names with escaped slashes made plain"

# Annotate the parasitics
# Once the SDC has asked for clock arrivals, a later set_load reaches no net
# until the parasitics are annotated again, so this runs before and after it.
proc annotate {} {
  if {$::parasitics eq "estimate"} {
    estimate_parasitics $::estimate
  } else {
    sta::set_path_divider $::divider
    read_spef $::spef
    sta::set_path_divider /
  }
}
annotate

# Read the constraints as sign-off does
set ::clock_tree_built 1
if {[info exists ::env(RC_VARS)]} {
  foreach {name value} $::env(RC_VARS) {
    set ::$name $value
    set ::env($name) $value
  }
}
set here [pwd]
cd $root
foreach file $sdc_files {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
annotate

# Check the annotation
# Every driver of a loaded net must carry the SPEF's parasitics, and a
# database whose names differ from the SPEF's (a hierarchical one, say) stops
# here. Drivers of nets without loads, such as the tree's dummy loads, need
# none. An estimate can leave a driver without a route in the guides, which
# is only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> count listed]} {
  error "rc_correlation: report_parasitic_annotation gave no count of unannotated drivers"
}
set listed [split [string trim $listed] \n]
if {[llength $listed] != $count} {
  error "rc_correlation: report_parasitic_annotation counts $count unannotated drivers and lists [llength $listed]"
}
set unannotated {}
foreach name $listed {
  set name [string trim $name]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "rc_correlation: report_parasitic_annotation names $name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads ne ""} {
    lappend unannotated $name
  }
}
set unannotated_count [llength $unannotated]
puts "rc_correlation: $count unannotated drivers, $unannotated_count of them on loaded nets"
if {$parasitics eq "spef" && $unannotated_count > 0} {
  puts "rc_correlation: [lrange $unannotated 0 19]"
  error "rc_correlation: $unannotated_count drivers have no parasitics in $spef"
}

# Write every endpoint's late slack
set stream [open $result.part w]
set constrained 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    puts $stream "[get_full_name $pin] $slack"
    incr constrained
  } else {
    puts $stream "[get_full_name $pin] unconstrained"
  }
}
puts $stream "# complete corner $corner source $parasitics estimate [string trimleft $estimate -] unannotated $unannotated_count endpoints $constrained"
close $stream
file rename -force $result.part $result
puts "rc_correlation: $constrained constrained endpoints written to $result"
