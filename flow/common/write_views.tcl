# Block views for the level above

# One corner a session
# With several corners loaded, every model would take the slow corner's clock
# to output, which hides hold misses at the top. The make target runs this
# once for each corner, with CORNERS naming that one.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
puts "Views: $::env(DESIGN_NAME) at the $view_corner corner from $::env(VIEWS_STEM).odb"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_STEM).odb

# Constraints without port drivers or output loads
# write_timing_model would count the clock port's driver into every arc, so
# the SDC is read with SDC_FOR_VIEWS set. It would also fold the SDC's output
# load into every clock-to-output arc, while the level above adds the load
# that it really puts on the pin: the lane's 180 fF made its fast view's
# out_data arcs 0.14 to 0.17 ns slow, which hid hold misses into the top's
# gather registers. set_load is therefore ignored while the SDC is read.
set ::env(SDC_FOR_VIEWS) 1
rename set_load views_set_load
proc set_load {args} {}
read_sdc $::env(TIMING_SDC)
rename set_load {}
rename views_set_load set_load

# Parasitics
# A routed block is read with the corner's extracted SPEF, a placed one with
# placement estimates.
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  puts "Views: parasitics from $::env(VIEWS_SPEF)"
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Record the mean clock arrival at the registers
# The timing model folds the block's insertion delay into its arcs, while
# the level above pads its own registers to meet the block's registers, so
# it reads the mean from this file.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  file mkdir $::env(VIEWS_DIR)
  foreach clock [get_clocks *] {
    set insertion [mean_clock_arrival [get_full_name $clock]]
    set out [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.insertion w]
    puts $out [format %.4f $insertion]
    close $out
    puts [format "Views: mean arrival of %s at the registers %.3f ns" [get_full_name $clock] $insertion]
  }
}

# Timing model and abstract LEF
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
puts "Views: wrote $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib"

# Fold the block's derates into its input checks
# write_timing_model leaves set_timing_derate out: run R5's lane gave rst_n
# a setup value of 0.843 ns at the slow corner with the 5% derates and
# without, while its derated path asks for 1.073 ns (2.697 ns of data and
# 0.310 ns of recovery less 1.934 ns of clock). The level above derates the
# model's delay arcs (clock to output) itself, but not its check values, so
# the top met the core reset into lane 0 by +0.085 ns through the views and
# missed it by 0.041 ns in flat timing. Each input's worst setup and hold
# slack is therefore taken from the clock's ideal edge (no derate on the
# launch), once with the block's derates and once without, and the
# difference is added to that pin's setup and hold values in the model.
source [file join [file dirname [info script]] view_derates.tcl]
set view_lib $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
set view_inputs [all_inputs -no_clocks]
set derated [view_input_slacks $view_inputs]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set plain [view_input_slacks $view_inputs]
set deltas [view_derate_deltas $derated $plain]
fold_view_derates $view_lib $deltas \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.derates
if {$view_corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  # Abstract with the block's own shapes
  # Bloated layers would block the whole outline, corridors included, so the
  # obstructions are the block's own shapes.
  write_abstract_lef $lef

  # Open the top supply layer between the supply pins
  # The writer merges the block's TopMetal1 straps into one obstruction from
  # the first strap to the last, although they are its only shapes there and
  # stand in the LEF as supply pins. Drop that layer's obstructions wider and
  # taller than 10 um, and keep the straps' short ends, so that the top
  # routes between the straps as well as in the corridor.
  set top_layer $::env(VIEWS_OPEN_LAYER)
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set in_obstruction 0
  set dropping 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set dropping [expr {$layer eq $top_layer}]
    }
    if {$in_obstruction && $dropping && \
        [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] && \
        $x1 - $x0 > 10 && $y1 - $y0 > 10} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set out [open $lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  puts "Views: wrote $lef, $dropped $top_layer obstructions dropped"
}
