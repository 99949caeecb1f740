# Layer-above probe of the global router

# Read the kit and the macro, or its routing copy
set kit $::env(PDK_ROOT)/ihp-sg13g2
set macro $::env(PROBE_MACRO)
set layer_name $::env(PROBE_LAYER)
set dir $::env(PROBE_DIR)
file mkdir $dir
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
if {$::env(PROBE_CASE) eq "own"} {
  read_lef $::env(PROBE_LEF)
} else {
  exec python3 flow/common/routing_view.py $::env(PROBE_LEF) $dir/$macro.lef $::env(PROBE_OBS_LAYER)
  read_lef $dir/$macro.lef
}
set master [[ord::get_db] findMaster $macro]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
set pitch [expr {$vertical ? 4.56 : 0.84}]

# Write a die with the macro in the middle and 40 nets across it on every other track
set margin 50
set die_w [expr {$width + 2 * $margin}]
set die_h [expr {$height + 2 * $margin}]
set def [open $dir/probe.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 1000 ;"
puts $def "DIEAREA ( 0 0 ) ( [expr {round($die_w * 1000)}] [expr {round($die_h * 1000)}] ) ;"
puts $def "COMPONENTS 1 ;\n- u_macro $macro + FIXED ( [expr {$margin * 1000}] [expr {$margin * 1000}] ) N ;\nEND COMPONENTS"
puts $def "PINS 80 ;"
for {set i 0} {$i < 40} {incr i} {
  if {$vertical} {
    set x [expr {round(($margin + $width / 2 - 20 * $pitch + $i * $pitch) * 1000)}]
    puts $def "- a$i + NET n$i + DIRECTION INPUT + USE SIGNAL + LAYER $layer_name ( -820 0 ) ( 820 2000 ) + FIXED ( $x 0 ) N ;"
    puts $def "- b$i + NET n$i + DIRECTION INPUT + USE SIGNAL + LAYER $layer_name ( -820 0 ) ( 820 2000 ) + FIXED ( $x [expr {round($die_h * 1000)}] ) S ;"
  } else {
    set y [expr {round(($margin + $height / 2 - 20 * $pitch + $i * $pitch) * 1000)}]
    puts $def "- a$i + NET n$i + DIRECTION INPUT + USE SIGNAL + LAYER $layer_name ( 0 -105 ) ( 800 105 ) + FIXED ( 0 $y ) N ;"
    puts $def "- b$i + NET n$i + DIRECTION INPUT + USE SIGNAL + LAYER $layer_name ( -800 -105 ) ( 0 105 ) + FIXED ( [expr {round($die_w * 1000)}] $y ) N ;"
  }
}
puts $def "END PINS\nNETS 40 ;"
for {set i 0} {$i < 40} {incr i} { puts $def "- n$i ( PIN a$i ) ( PIN b$i ) ;" }
puts $def "END NETS\nEND DESIGN"
close $def
read_def $dir/probe.def

# Put the copy's missing shapes back as obstructions of the die
if {$::env(PROBE_CASE) ne "own"} {
  set ::env(MACRO_OBSTRUCTIONS) [list $macro $::env(PROBE_OBS_LAYER) $::env(PROBE_LEF)]
  source flow/common/macro_obstructions.tcl
  create_macro_obstructions
}

# Route the nets globally
source flow/common/make_tracks.tcl
set_routing_layers -signal Metal2-TopMetal1
global_route -allow_congestion -verbose -guide_file $dir/probe.guide

# Count the guide boxes by layer
set layers {}
set in [open $dir/probe.guide]
while {[gets $in line] >= 0} {
  if {[llength $line] == 5} { dict incr layers [lindex $line 4] }
}
close $in
puts "Probe: $macro, $::env(PROBE_CASE) LEF, 40 nets across on $layer_name; guide boxes by layer: $layers"
