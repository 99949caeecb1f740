# Clock-gate test enable

# Join tied SCE pins to scan_en
# Synthesis ties the SCE of every inferred clock gate low. Shift must open all
# gates, so each tied SCE moves to scan_en and its tie cell goes. A gate whose
# SCE the RTL drives keeps it.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tie "NULL"
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set tie [[$net getFirstOutput] getInst]
  }
  if {$net ne "NULL" && ($tie eq "NULL" || [[$tie getMaster] getName] ne $tie_master)} {
    puts "Clock gate [$inst getName]: SCE driven by [$net getName], left as it is"
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined

  # Remove the idle tie cell
  if {$tie ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Clock gates: $joined SCE pins joined to scan_en"
