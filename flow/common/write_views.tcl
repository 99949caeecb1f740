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

# Constraints without port drivers
# write_timing_model would count the clock port's driver into every arc, so
# the SDC is read with SDC_FOR_VIEWS set.
set ::env(SDC_FOR_VIEWS) 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Timing model and abstract LEF
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
puts "Views: wrote $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib"
if {$view_corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Open the top supply layer above the block
  # Bloating blocks the whole outline on every layer in use. The block's only
  # shapes on its top supply layer are its supply pins, so drop that layer's
  # obstruction and let the top route over the rest, such as a corridor.
  set top_layer $::env(VIEWS_OPEN_LAYER)
  set in [open $lef]
  set text [read $in]
  close $in
  regsub "\n    LAYER $top_layer ;\n     RECT \[^\n\]*;" $text "" text
  set out [open $lef w]
  puts -nonewline $out $text
  close $out
  puts "Views: wrote $lef, $top_layer left open but for the supply pins"
}
