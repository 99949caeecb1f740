# Picture of a routed level

read_db $::env(PICTURE_ODB)

# Hide the fill and show the wiring
gui::set_display_controls "Instances/Physical/*" visible false

# Write the whole die
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 900 $::env(PICTURE_IMAGE)
puts "Picture: $::env(PICTURE_IMAGE)"
