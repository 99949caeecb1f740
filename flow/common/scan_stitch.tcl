# Scan chains by location

# Chains and their clocks
# SCAN_CHAINS is either a count, for chains 0 onward through every scan flop,
# or a list of clock:chains words such as "core_clk:8,9,10 hclk:11", which
# give the flops of each clock port chains of their own. Other chain ports
# are left alone.
set block [ord::get_db_block]
set domains {}
if {[string is integer -strict $::env(SCAN_CHAINS)]} {
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    dict lappend domains "" $chain
  }
} else {
  foreach word $::env(SCAN_CHAINS) {
    lassign [split $word :] clock chains
    dict set domains $clock [split $chains ,]
  }
}

# Clock port of a flop, traced back through buffers and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 100 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [[$driver getInst] findITerm A]
    }
  }
  return ""
}

# Scan flip-flops and their places, by clock
# Columns 50 um wide, walked up and down in turn from the west, give a short
# path through all flops of a clock; the walk is cut into equal chains.
set column_width [ord::microns_to_dbu 50.0]
set west [[$block getCoreArea] xMin]
set walks [dict map {clock chains} $domains {list}]
set strays {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [expr {[dict exists $domains ""] ? "" : [clock_port $inst]}]
  if {![dict exists $domains $clock]} {
    lappend strays "[$inst getName] ([expr {$clock eq "" ? "no clock port" : $clock}])"
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {($x - $west) / $column_width}]
  set rise [expr {$column % 2 ? -$y : $y}]
  dict lappend walks $clock [list $column $rise $inst]
}
if {[llength $strays]} {
  error "Scan: [llength $strays] scan flip-flops have no chain, such as [lindex $strays 0]"
}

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
dict for {clock chains} $domains {
  set walk [lsort -integer -index 0 [lsort -integer -index 1 [dict get $walks $clock]]]
  set flops [lmap step $walk {lindex $step 2}]
  set label [expr {$clock eq "" ? "all clocks" : $clock}]
  puts "Scan: [llength $flops] scan flip-flops of $label in chains [join $chains {, }]"
  set size [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
  foreach chain $chains {
    set place [lsearch -exact $chains $chain]
    set members [lrange $flops [expr {$place * $size}] [expr {($place + 1) * $size - 1}]]
    if {![llength $members]} {
      error "Scan: chain $chain has no flops"
    }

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
}
