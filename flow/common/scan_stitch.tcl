# Scan chains by location

# Scan flip-flops and their places
# Columns 50 um wide, walked up and down in turn from the west, give a short
# path through all flops; the walk is cut into SCAN_CHAINS equal chains.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set column_width [ord::microns_to_dbu 50.0]
set west [[$block getCoreArea] xMin]
set walk {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {($x - $west) / $column_width}]
  set rise [expr {$column % 2 ? -$y : $y}]
  lappend walk [list $column $rise $inst]
}
set walk [lsort -integer -index 0 [lsort -integer -index 1 $walk]]
set flops [lmap step $walk {lindex $step 2}]
puts "Scan: [llength $flops] scan flip-flops in $chain_count chains"

# First stage of a synchronizer
# Its Q feeds one scan flip-flop's D and nothing else but scan data. A chain
# must not end on it, or scan_out would carry a flop that may go metastable.
proc feeds_only_a_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}]
}

# Net on a flop's Q, made when the flop has none
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# Stitch each chain
set size [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

  # Move a synchronizer's first stage away from the chain's end
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [feeds_only_a_flop [lindex $members $last]]} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  # Scan input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set source [$scan_in getNet]

  # Flop to flop
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [output_net $inst]
  }

  # Scan output, taken off its tie cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  if {$old ne "NULL" && [$old getITermCount] == 1 && [$old getBTermCount] == 0} {
    odb::dbInst_destroy [[$old getFirstOutput] getInst]
    odb::dbNet_destroy $old
  }
  puts "Scan: chain $chain has [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
