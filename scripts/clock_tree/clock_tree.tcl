# Clock tree of one corner

set started [clock seconds]

proc stop {reason} {
  puts "ERROR: $reason"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

set odb [setting CLOCK_TREE_ODB]
set corner [setting CLOCK_TREE_CORNER]
set out [setting CLOCK_TREE_OUT]
set spef [setting CLOCK_TREE_SPEF none]
set lane_views [setting CLOCK_TREE_LANE_VIEWS none]
file mkdir $out

# Pick the corner's views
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

# Read the corner's Liberty
# Sign-off and the flow read the standard cells and the single-port SRAMs
# from the flow's platform, whose cell library is an older revision than the
# kit's: the kit's adds capacitance ranges, which made every loaded cell a
# few picoseconds slower and the top's worst setup path of run R3 0.139 ns
# worse here than in sign-off and flat timing. The same files are read here.
# The top reads each lane through the lane's timing view of the corner, as
# sign-off does.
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
if {$lane_views ne "none"} {
  lappend liberty $lane_views/dmc_lane_$corner.lib
}
foreach file $liberty {
  if {![file exists $file]} {
    stop "missing Liberty $file"
  }
  puts "clock tree: reading [file tail $file]"
  read_liberty $file
}

# Read the database
if {![file exists $odb]} {
  stop "missing database $odb"
}
puts "clock tree: reading $odb"
read_db $odb
set block [ord::get_db_block]
set design [$block getName]
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set lane_cells [get_cells -quiet -hierarchical -filter "ref_name == dmc_lane" *]
set lanes [lsort [lmap inst $lane_cells {get_full_name $inst}]]
if {$design eq "iringa_dmc" && $lane_views eq "none"} {
  stop "the top needs CLOCK_TREE_LANE_VIEWS for its lanes"
}

# Read the corner's parasitics
# A folder holds sign-off's extraction, one file a corner. Without a SPEF
# the wires are estimated from placement and the figures are estimates.
if {[file isdirectory $spef]} {
  set found [glob -nocomplain -directory $spef ${corner}_*.spef]
  if {[llength $found] != 1} {
    stop "expected one ${corner}_*.spef in $spef, found [llength $found]"
  }
  set spef [lindex $found 0]
}
if {$spef eq "none"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  if {![file exists $spef]} {
    stop "missing SPEF $spef"
  }
  puts "clock tree: reading $spef"
  set log $out/read_spef.txt
  sta::redirect_file_begin $log
  set failed [catch {read_spef $spef} message]
  sta::redirect_file_end
  if {$failed} {
    stop "reading $spef: $message"
  }
  # Stop on any name that the database lacks, since OpenSTA drops the node
  # and every resistor and capacitor on it. A net named as an instance does
  # this: its inner nodes (net:1) read as pins of that instance.
  set handle [open $log]
  set unmatched [lsearch -all -inline [split [read $handle] \n] "*not found*"]
  close $handle
  if {[llength $unmatched]} {
    stop "[llength $unmatched] names of $spef are not in the database, such as [lrange $unmatched 0 2]"
  }
  set parasitics $spef
}

# Read the functional constraints against the built tree
# The port budgets then count from the mean clock arrival at the level's own
# registers, as in sign-off.
set sdc constraints/${design}_func.sdc
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
puts "clock tree: reading $sdc"
set log $out/read_sdc.txt
sta::redirect_file_begin $log
set failed [catch {read_sdc $sdc} message]
sta::redirect_file_end
set handle [open $log]
set unmatched [lsearch -all -inline -regexp [split [read $handle] \n] {not found}]
close $handle
if {$failed} {
  stop "reading $sdc: $message"
}
if {[llength $unmatched]} {
  stop "$sdc names objects that $design lacks: [join [lrange $unmatched 0 4] {; }]"
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]

# Check the annotation
# A loaded driver without parasitics would time its net as a bare pin.
if {$spef ne "none"} {
  set annotation_file $out/annotation.txt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set handle [open $annotation_file]
  set lines [split [read $handle] \n]
  close $handle
  set unannotated {}
  foreach line $lines {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "no pin $name from $annotation_file"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend unannotated $name
    }
  }
  puts "clock tree: [llength $unannotated] loaded drivers without parasitics"
  if {[llength $unannotated]} {
    stop "[llength $unannotated] loaded drivers lack parasitics, such as [lrange $unannotated 0 4]"
  }
}

# Time the design
puts "clock tree: timing $design at the $corner corner"
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Gather the sinks by group
# The kit's integrated clock gates are sg13g2_lgcp_1 and sg13g2_slgcp_1, and
# all_registers leaves them out.
set own_group [expr {$design eq "iringa_dmc" ? "top registers" : "registers"}]
set sinks {}
# all_registers also returns each lane's core_clk, which has its own group.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master eq "dmc_lane"} continue
  if {$master in $macro_masters} {
    lappend sinks [list "SRAM clock pins" SRAM $pin]
  } else {
    lappend sinks [list $own_group flip-flop $pin]
  }
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend sinks [list $own_group "clock gate" $pin]
    }
  }
}
foreach lane $lane_cells {
  set port [lsearch -all -inline -not -exact [lmap pin [get_pins -of_objects $lane] {
    expr {[get_property $pin lib_pin_name] eq "core_clk" ? $pin : ""}
  }] ""]
  if {[llength $port] != 1} {
    stop "[get_full_name $lane] has no core_clk pin"
  }
  lappend sinks [list "lane clock ports" "lane port" [lindex $port 0]]
}

# Write every sink's latency and slew
# Latency is the rising arrival less the clock's edge, early and late, with
# 5% derate. Slew is the larger of rise and fall at the pin.
set handle [open $out/pins.csv w]
puts $handle "group,kind,pin,clock,early_ns,late_ns,slew_ps"
set unreached 0
foreach sink $sinks {
  lassign $sink group kind pin
  set vertex [lindex [$pin vertices] 0]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {sta::get_name $clock}]]
  set early ""
  set late ""
  if {[llength $clocks] == 1} {
    set edge [[sta::find_clock [lindex $clocks 0]] time rise]
    set times {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      lappend times [expr {$path eq "NULL" ? "" : [format %.4f [sta::time_sta_ui [expr {[$path arrival] - $edge}]]]}]
    }
    lassign $times early late
  }
  if {$late eq ""} {
    incr unreached
  }
  set slew [format %.1f [expr {[get_property $pin slew_max] * 1000}]]
  puts $handle [join [list $group $kind "\"[get_full_name $pin]\"" [join $clocks " "] $early $late $slew] ,]
}
close $handle
puts "clock tree: [llength $sinks] sinks, $unreached without a clock arrival"

# Report the worst paths of each group
# The summary takes the ten worst setup and hold paths from these reports.
puts "clock tree: reporting the worst setup and hold paths"
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -format full_clock_expanded -fields {input_pins} -digits 4 \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack > $out/${check}_paths.rpt
}

# Write the session's facts
set handle [open $out/session.txt w]
puts $handle "design $design"
puts $handle "corner $corner"
puts $handle "database $odb"
puts $handle "parasitics $parasitics"
puts $handle "lane_views $lane_views"
puts $handle "lanes [join $lanes { }]"
puts $handle "sinks [llength $sinks]"
puts $handle "seconds [expr {[clock seconds] - $started}]"
puts $handle "status complete"
close $handle
puts "clock tree: $design $corner done in [expr {[clock seconds] - $started}] s"
