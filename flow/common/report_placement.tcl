# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STEM).odb $::env(REPORT_STEM).sdc

# Constraints as written
# The stage's SDC copy has lost the derates, so read the level's own SDC.
puts "Report: timing from $::env(TIMING_SDC)"
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
set slow [sta::find_scene slow]

# Slack in nanoseconds
# The timer gives seconds, and its display unit follows the first Liberty
# read, so both are set here.
set_cmd_units -time ns
proc nanoseconds {seconds} {
  return [expr {$seconds * 1e9}]
}

# Timing as the flow sees it, scan controls free
set slack [nanoseconds [sta::worst_slack_scene $slow max]]
set tns [nanoseconds [sta::total_negative_slack_scene_cmd $slow max]]
puts [format "Report: flow view, slow corner worst setup slack %.3f ns, total negative slack %.3f ns" $slack $tns]
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end

# Timing as sign-off's functional mode sees it
# With SIGNOFF_MODE set the SDC holds scan_en and test_mode at 0.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TIMING_SDC)
set slack [nanoseconds [sta::worst_slack_scene $slow max]]
set tns [nanoseconds [sta::total_negative_slack_scene_cmd $slow max]]
puts [format "Report: functional view, slow corner worst setup slack %.3f ns, total negative slack %.3f ns" $slack $tns]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end

# Area and cells
report_design_area
set cells 0
set buffers 0
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  if {[regexp {^sg13g2_buf_} [$master getName]]} {
    incr buffers
  }
  # Count the tie cells: one signal pin, an output
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend signal_pins [$mterm getIoType]
    }
  }
  if {$signal_pins eq "OUTPUT"} {
    incr ties
  }
}
puts "Report: $cells standard cells, $buffers of them buffers"
puts "Report: $ties tie cells"

# Picture
# Colour the cells by module and leave out the grid, rows and tracks. Below
# about 450 pixels across the picture stays under 200 KB.
save_image -width 420 -display_option {Layers/* false} -display_option {Misc/Instances/* false} \
  -display_option {Misc/Module\ view true} $::env(REPORT_IMAGE)
puts "Report: picture in $::env(REPORT_IMAGE), [file size $::env(REPORT_IMAGE)] bytes"
