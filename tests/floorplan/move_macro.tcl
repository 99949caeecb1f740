# Lower bank moved onto the upper bank

read_db $::env(PLACED_ODB)
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [$inst getOrient] eq "MX"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 100.0]}]
    $inst setPlacementStatus LOCKED
    puts "Moved [$inst getName] 100 um north"
    incr moved
  }
}
if {$moved != 1} {
  error "Expected one mirrored bank, moved $moved"
}
write_db $::env(MOVED_ODB)
