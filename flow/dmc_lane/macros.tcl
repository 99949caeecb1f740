# Banks and shift table in the north-west corner

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc master_height {master_name} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master_name] getHeight]]
}

# Memories by master
set banks [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set tables [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $banks] != 2 || [llength $tables] != 1} {
  error "Lane floorplan expects two banks and one shift table, found banks {$banks} and tables {$tables}"
}
lassign $banks upper_bank lower_bank
set table [lindex $tables 0]
set bank_height [master_height RM_IHPSG13_1P_512x64_c2_bm_bist]
set table_height [master_height RM_IHPSG13_1P_64x64_c2_bm_bist]

# Core corner
set core [[ord::get_db_block] getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set north [ord::dbu_to_microns [$core yMax]]

# Upper bank, flush with the north-west corner, pins down into the channel
set upper_y [expr {$north - $bank_height}]
puts "Upper bank $upper_bank at ($west, $upper_y) R0"
place_macro -macro_name $upper_bank -location [list $west $upper_y] -orientation R0 -exact

# Lower bank, mirrored so that its pins face the upper bank's
# The channel between them holds the bank write registers and the read
# captures: 24 rows, two halos of 20 um and about 13 rows of cells. At 20
# rows, global routing overflowed on Metal3 at the channel's east mouth.
set channel 90.72
set lower_y [expr {$upper_y - $channel - $bank_height}]
puts "Lower bank $lower_bank at ($west, $lower_y) MX"
place_macro -macro_name $lower_bank -location [list $west $lower_y] -orientation MX -exact

# Shift table against the lower bank, pins down toward the multipliers
set table_y [expr {$lower_y - $table_height}]
puts "Shift table $table at ($west, $table_y) R0"
place_macro -macro_name $table -location [list $west $table_y] -orientation R0 -exact
