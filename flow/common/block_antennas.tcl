# Antenna diodes at hardened blocks and memories

# Diode beside each block input, each gate a block drives and each memory input
# Neither check_antennas nor the router sees the metal and gates inside a
# hardened block or a memory, while the antenna rule is judged on the GDS,
# with them:
# - ANTENNA_BLOCKS names the masters of the hardened blocks, whose abstract
#   LEF carries no antenna values. Each of their inputs gets a diode beside
#   it, and so does each gate that one of their outputs drives, since the
#   block's driver joins that gate only through the block's pin layer.
# - ANTENNA_INPUT_BLOCKS names the memories. Their LEF gives each input's
#   gate area, but the memory's own wire from the pin to its gates takes up
#   to 41% of the limit, so each input gets a diode beside it.
# A diode joined by the lowest metal protects the gate for every layer
# above. The script adds a diode only where the net has none within
# BLOCK_ANTENNA_REACH um of the pin or gate, so that an ECO round can run it
# again after its repairs, which put buffers between a pin and its diode.
# The caller legalizes the new diodes and connects their supplies.
set block [ord::get_db_block]
# The hook may be sourced inside a procedure, so its state is global.
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_reach [ord::microns_to_dbu \
  [expr {[info exists ::env(BLOCK_ANTENNA_REACH)] ? $::env(BLOCK_ANTENNA_REACH) : 40}]]
set ::block_antenna_count 0
set ::block_antenna_present 0
set ::block_antenna_index 0

proc block_antenna_has_diode {net x y} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $::diode_reach} {
      return 1
    }
  }
  return 0
}

proc block_antenna_add {net x y} {
  set block [ord::get_db_block]
  if {[block_antenna_has_diode $net $x $y]} {
    incr ::block_antenna_present
    return
  }
  while {[$block findInst block_antenna_[incr ::block_antenna_index]] ne "NULL"} {}
  set diode [odb::dbInst_create $block $::diode_master block_antenna_$::block_antenna_index]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::block_antenna_count
}

proc block_antenna_signal {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

set antenna_blocks [expr {[info exists ::env(ANTENNA_BLOCKS)] ? $::env(ANTENNA_BLOCKS) : {}}]
set antenna_input_blocks [expr {[info exists ::env(ANTENNA_INPUT_BLOCKS)] ? $::env(ANTENNA_INPUT_BLOCKS) : {}}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set whole [expr {$master in $antenna_blocks}]
  if {!$whole && $master ni $antenna_input_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [block_antenna_signal $iterm]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      block_antenna_add $net $x $y
    } elseif {$whole && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set load_master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$load_master getType] eq "CORE_ANTENNACELL"
            || [$load_master getName] in [concat $antenna_blocks $antenna_input_blocks]} {
          continue
        }
        lassign [$load getAvgXY] found x y
        block_antenna_add $net $x $y
      }
    }
  }
}
puts "Block antennas: $::block_antenna_count diodes added, $::block_antenna_present pins and gates already had one"
