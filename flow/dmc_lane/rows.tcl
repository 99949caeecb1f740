# Rows around the memories

# Cut rows under each memory and its halo
# The kit has no tap or end cells. The halos keep cells 20 um from the
# memories' edges, and rows too short to hold a flip-flop go.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20

# Keep the global placer out of the halos too
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $halo_x]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
