# Flat design in OpenSTA

# Stop with a reason
proc stop {reason} {
  puts "ERROR: $reason"
  exit 1
}

# Read an SDC and stop on a name it can't find
proc read_constraints {file} {
  if {![file exists $file]} {
    stop "missing SDC $file"
  }
  set log $::out/read_[file rootname [file tail $file]].txt
  sta::redirect_file_begin $log
  set failed [catch {read_sdc $file} message]
  sta::redirect_file_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  puts -nonewline $text
  if {$failed} {
    stop "reading $file: $message"
  }
  set unmatched [lsearch -all -inline -regexp [split $text \n] {not found}]
  if {[llength $unmatched]} {
    stop "$file names objects that the flat design lacks: [join [lrange $unmatched 0 4] {; }]"
  }
}

# Settings from make
proc setting {name} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  return $::env($name)
}

set design [setting FLAT_DESIGN]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
file mkdir $out

# Pick the corner's views
# The kit characterizes its fast SRAM views at -55 C and its fast cells at
# -40 C, and both stand for the fast corner.
switch $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  typ {
    set cell_view sg13g2_stdcell_typ_1p20V_25C
    set sram_view typ_1p20V_25C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    stop "unknown corner $corner, expected slow, typ or fast"
  }
}

# Read one corner's Liberty
# Sign-off and the flow read the standard cells and the single-port SRAMs
# from the flow's platform, whose cell library is an older revision than the
# kit's (the kit's adds capacitance ranges, which widen early against late
# delays by about 0.05 ns on a lane-to-top hold path at the fast corner).
# Flat timing reads the same files, so that both judge the same cells.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty [list $platform/$cell_view.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  set file $platform/${macro}_$sram_view.lib
  if {![file exists $file]} {
    set file $kit/sg13g2_sram/lib/${macro}_$sram_view.lib
  }
  lappend liberty $file
}
foreach file $liberty {
  if {![file exists $file]} {
    stop "missing Liberty $file"
  }
  puts "flat design: reading [file tail $file]"
  read_liberty $file
}

# Choose netlists and parasitics
# The top's netlist holds each lane as a black box, which the lane's own
# netlist then defines.
set lane_netlist [setting FLAT_LANE_NETLIST]
set lane_spef [setting FLAT_LANE_SPEF]
switch $design {
  iringa_dmc {
    set netlists [list [setting FLAT_TOP_NETLIST] $lane_netlist]
    set top_spef [setting FLAT_TOP_SPEF]
  }
  dmc_lane {
    set netlists [list $lane_netlist]
    set top_spef $lane_spef
    set lane_spef ""
  }
  default {
    stop "unknown design $design, expected iringa_dmc or dmc_lane"
  }
}

# Read and link the netlists
foreach file $netlists {
  if {![file exists $file]} {
    stop "missing netlist $file"
  }
  puts "flat design: reading $file"
  read_verilog $file
}
link_design $design

# Check every leaf cell against the Liberty
# A module that no netlist defines is linked as an empty black box, which
# has no Liberty cell either.
set unlinked {}
set leaves_under [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
  dict incr leaves_under [get_full_name [$inst parent]]
}
set leaf_count [sta::network_leaf_instance_count]
puts "flat design: $leaf_count leaf instances, [llength $unlinked] without a Liberty cell"
if {[llength $unlinked]} {
  stop "[llength $unlinked] unlinked instances, such as [lrange $unlinked 0 4]"
}

# Find the four lanes
set lanes {}
if {$design eq "iringa_dmc"} {
  foreach inst [get_cells -filter "ref_name == dmc_lane" *] {
    set name [get_full_name $inst]
    if {[$inst is_leaf]} {
      stop "$name is linked as a leaf cell, not from the lane's netlist"
    }
    set count [expr {[dict exists $leaves_under $name] ? [dict get $leaves_under $name] : 0}]
    if {$count == 0} {
      stop "$name holds no cells"
    }
    puts "flat design: lane $name with $count leaf instances"
    lappend lanes $name
  }
  set lanes [lsort $lanes]
  if {[llength $lanes] != 4} {
    stop "found [llength $lanes] lane instances ([join $lanes {, }]), expected 4"
  }
}

# Pick the corner's SPEF
# A folder holds sign-off's extraction, one file a corner named after its
# views (slow_1p08V_125C.spef), and a file serves every corner.
proc corner_spef {path} {
  if {$path eq "" || ![file isdirectory $path]} {
    return $path
  }
  set found [glob -nocomplain -directory $path ${::corner}_*.spef]
  if {[llength $found] != 1} {
    stop "expected one ${::corner}_*.spef in $path, found [llength $found]"
  }
  return [lindex $found 0]
}
set top_spef [corner_spef $top_spef]
set lane_spef [corner_spef $lane_spef]

# Name a SPEF and its origin
proc spef_source {file} {
  if {![file exists $file]} {
    stop "missing SPEF $file"
  }
  set handle [open $file]
  set first [gets $handle]
  close $handle
  return [expr {[string match "// Parasitics estimated*" $first] ? "$file (estimated from placement)" : $file}]
}

# Read a SPEF and list the names it lacks
# The final netlists leave out the physical-only antenna diodes, so the
# SPEF's ANTENNA_ pins are not found and their capacitance, about 1 fF each,
# is lost. Any other name that is not found stops the run. A net named as
# an instance is one: its inner nodes (net:1) read as pins of that instance,
# and OpenSTA drops them with their resistors and capacitors.
proc read_parasitics {file args} {
  set log $::out/read_[file rootname [file tail $file]][join $args _].txt
  sta::redirect_file_begin $log
  set failed [catch {read_spef {*}$args $file} message]
  sta::redirect_file_end
  if {$failed} {
    stop "reading $file: $message"
  }
  set handle [open $log]
  set lines [split [read $handle] \n]
  close $handle
  set diodes {}
  foreach line [lsearch -all -inline $lines "*not found*"] {
    if {![regexp {(?:net|instance) (ANTENNA_\d+)(?::\S+)? not found} $line -> diode]} {
      stop "$file does not fit the netlist: $line"
    }
    lappend diodes $diode
  }
  return [llength [lsort -unique $diodes]]
}

# Read the parasitics
# Read the top's SPEF before the lanes'. In the other order OpenSTA loses
# the nets that cross a lane port, which keep only their lane side.
set parasitics {}
set complete_parasitics [expr {$top_spef ne "" && ($lane_spef ne "" || $design eq "dmc_lane")}]
set missing_diodes 0
if {$top_spef ne ""} {
  lappend parasitics [spef_source $top_spef]
  puts "flat design: reading $top_spef"
  incr missing_diodes [read_parasitics $top_spef]
}
if {$lane_spef ne ""} {
  lappend parasitics "[spef_source $lane_spef] for [join $lanes {, }]"
  foreach lane $lanes {
    puts "flat design: reading $lane_spef for $lane"
    incr missing_diodes [read_parasitics $lane_spef -path $lane]
  }
}
if {$missing_diodes} {
  puts "flat design: $missing_diodes antenna diodes of the SPEF are not in the netlists"
  lappend parasitics "$missing_diodes antenna diodes not in the netlists"
}
if {[llength $parasitics] && !$complete_parasitics} {
  lappend parasitics [expr {$top_spef eq "" ? "none for the top" : "none for the lanes"}]
}

# Check the annotation
# A driver without a load has no net in the SPEF and is left out. While
# only one level has a SPEF, the other level's drivers are left out, and so
# are the nets that cross between the two.
set unannotated {}
set unchecked 0
set checked_driver 0
if {[llength $parasitics]} {
  set annotation_file $out/annotation.txt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set handle [open $annotation_file]
  set lines [split [read $handle] \n]
  close $handle
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq "" || ![regexp {^( +)\S} $line -> indent] || [string length $indent] > 2} {
      stop "unexpected line in $annotation_file: $line"
    }
    # Take a load under a partly annotated driver along with its driver
    if {[string length $indent] == 2} {
      if {$section ne "partially unannotated"} {
        stop "unexpected line in $annotation_file: $line"
      }
      if {$checked_driver} {
        lset unannotated end "[lindex $unannotated end], [sta::get_full_name [sta::find_pin $name]]"
      }
      continue
    }
    set checked_driver 0
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "no pin $name from $annotation_file"
    }
    set in_lane [expr {[lindex [split [get_full_name $pin] /] 0] in $lanes}]
    if {!$complete_parasitics && ($section eq "partially unannotated" || ($in_lane ? $lane_spef : $top_spef) eq "")} {
      incr unchecked
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$section eq "partially unannotated" || $loads > 0} {
      lappend unannotated "$section [get_full_name $pin]"
      set checked_driver 1
    }
  }
  puts "flat design: [llength $unannotated] loaded drivers without full parasitics, $unchecked left unchecked"
  if {[llength $unannotated]} {
    stop "[llength $unannotated] loaded drivers lack parasitics, such as [lrange $unannotated 0 4]"
  }
} else {
  puts "flat design: no SPEF read, so wires have no delay and the figures are estimates"
}

# Port budgets from the mean clock arrival
# The SDC takes its reference register from at_mean_arrival, which counts
# every register it finds. Sign-off sees a lane as a Liberty cell and counts
# only the registers of the level itself, whereas here the lanes' registers
# outnumber the top's and arrive earlier, which moves every port budget of
# the top as far. So each time the SDC sources the sign-off helpers,
# at_mean_arrival is replaced by flat_reference, which counts the registers
# that sign-off counts, or every register when FLAT_BUDGET_SINKS is all.
set budget_sinks [expr {[info exists ::env(FLAT_BUDGET_SINKS)] ? $::env(FLAT_BUDGET_SINKS) : "own"}]
if {$budget_sinks ni {own all}} {
  stop "FLAT_BUDGET_SINKS is $budget_sinks, expected own or all"
}

# Latency of a clock pin from the clock's edge, midway between early and late
proc pin_latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $edge}]
}

# Register nearest the mean latency of a clock
# Rising edge flip-flops only: clock gates and latches are no sinks of the
# tree, and SRAMs are macros to sign-off.
proc flat_reference {clock_name} {
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} {
    stop "the SDC asks for the mean arrival of $clock_name before defining it"
  }
  if {![info exists ::clock_tree_built]} {
    return [list -clock $clock_name]
  }
  foreach other [all_clocks] {
    set_propagated_clock $other
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set latencies {}
  set all_sum 0.0
  set all_count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [[$pin instance] liberty_cell] is_memory]} continue
    set latency [pin_latency $pin [$clock time rise]]
    if {$latency eq ""} continue
    set all_sum [expr {$all_sum + $latency}]
    incr all_count
    if {$::budget_sinks eq "own" && [lindex [split [get_full_name $pin] /] 0] in $::lanes} continue
    lappend latencies [list $pin $latency]
  }
  if {![llength $latencies]} {
    stop "no register of $clock_name has a clock arrival to count the port budgets from"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 1}]] / [llength $latencies]}]
  set ranked [lmap entry $latencies {
    list [expr {abs([lindex $entry 1] - $mean)}] [get_full_name [lindex $entry 0]] [lindex $entry 0]
  }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset chosen pin
  set ::budget_reference($clock_name) [format "%s at %s, mean latency %.3f ns over %d %s registers (%.3f ns over all %d)" \
    $clock_name $chosen [sta::time_sta_ui $mean] [llength $latencies] $::budget_sinks \
    [sta::time_sta_ui [expr {$all_sum / $all_count}]] $all_count]
  puts "flat design: port budgets of $::budget_reference($clock_name)"
  return [list -clock $clock_name -reference_pin $pin]
}

# Swap the helper in after the SDC sources it
proc swap_reference {command code result operation} {
  if {[file normalize [lindex $command end]] eq "/opt/signoff/sdc.tcl"} {
    proc ::at_mean_arrival {clock_name} {
      return [flat_reference $clock_name]
    }
  }
}
trace add execution source leave swap_reference
