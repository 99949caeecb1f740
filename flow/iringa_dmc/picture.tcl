# Picture of the placed top

read_db $::env(REPORT_STEM).odb

# Show cells and macros, each top unit in its own color
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set color 0
foreach unit {u_dispatcher u_ref_router u_collector u_residual_buffer u_ahb_slave u_crossing u_core_registers} {
  select -type Inst -name "$unit/*" -highlight $color
  incr color
}
gui::clear_selections

# Write the whole die
# save_image in the GUI writes nothing unless it is given the area.
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 600 $::env(REPORT_IMAGE)
puts "Picture: $::env(REPORT_IMAGE)"
