# Antenna diodes at hardened blocks

# Diode beside each block input and each gate a block drives
# A block's abstract LEF carries no antenna values, so check_antennas passes
# nets that cross its edge while the GDS breaks the rule. Put an antenna cell
# at every such gate before global routing. ANTENNA_BLOCKS names the masters
# of the hardened blocks; the kit's memories come with antenna values.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {block master name net x y} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(ANTENNA_BLOCKS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode_master block_antenna_[incr diodes] $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode_master block_antenna_[incr diodes] $net $x $y
        }
      }
    }
  }
}
puts "Block antennas: $diodes diodes"

# Supplies and legal places
global_connect
detailed_placement
