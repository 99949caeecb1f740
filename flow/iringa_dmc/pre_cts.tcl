# Top hook before the clock tree

set block [ord::get_db_block]
set db [ord::get_db]

proc top_clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Name each net apart from the buffer that drives it
# A net named like an instance made sign-off's parasitics ambiguous, and 12
# such nets went unannotated (run T9).
proc top_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Find the net that the core_clk port drives
set source_net [[$block findBTerm core_clk] getNet]
set loads [$source_net getITerms]
if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set source_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
puts "Pre-CTS: core_clk sinks on [$source_net getName]"

# Place the hub at the middle of the column and the spine
set lane_box(0) [[$block findInst u_lane0] getBBox]
set lane_box(1) [[$block findInst u_lane1] getBBox]
set lane_box(2) [[$block findInst u_lane2] getBBox]
set column_x [ord::dbu_to_microns [expr {([$lane_box(0) xMax] + [$lane_box(1) xMin]) / 2}]]
set spine_bottom [ord::dbu_to_microns [$lane_box(2) yMax]]
set spine_top [ord::dbu_to_microns [$lane_box(0) yMin]]
set hub_y [expr {($spine_bottom + $spine_top) / 2}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_y [ord::dbu_to_microns [$port_box yMax]]
puts [format "Pre-CTS: hub at %.1f %.1f um, core_clk pin at %.1f um" $column_x $hub_y $port_y]

# Take every sink off the port's net
# The lanes join the trunk, the memories a branch of their own, and the
# top's registers and clock gates the padded subtree below.
set lane_pins {}
set memory_pins {}
set top_pins {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "dmc_lane"} {
    lappend lane_pins $iterm
  } elseif {[string match RM_IHPSG13_* [$master getName]]} {
    lappend memory_pins $iterm
  } else {
    lappend top_pins $iterm
  }
  $iterm disconnect
}
puts "Pre-CTS: [llength $lane_pins] lane clock pins, [llength $memory_pins] memory clock pins,\
  [llength $top_pins] top sinks"
if {[llength $lane_pins] != 4 || [llength $memory_pins] != 12} {
  utl::error FLW 50 "Expected 4 lane and 12 memory clock pins on [$source_net getName]."
}

# Run the trunk up the column to the hub
# Repeaters every 350 um or less keep the trunk's slew near a leaf's.
set trunk_master sg13g2_buf_16
set spans [expr {int(ceil(($hub_y - $port_y) / 350.0))}]
set net $source_net
for {set index 1} {$index <= $spans} {incr index} {
  set y [expr {$port_y + ($hub_y - $port_y) * $index / $spans}]
  set inst [top_clock_buffer clk_trunk_$index $trunk_master $column_x $y]
  [$inst findITerm A] connect $net
  set net [top_clock_net clk_trunk_$index]
  [$inst findITerm X] connect $net
}
set hub_net $net
set ::top_hub_net [$hub_net getName]
puts "Pre-CTS: trunk of $spans repeaters to [$hub_net getName]"

# Branch to the lanes' clock pins
# The pins stand at each lane's inner end, beside the column, on the spine's
# north and south edges.
foreach side {north south} y [list [expr {$spine_top - 10}] [expr {$spine_bottom + 10}]] {
  set inst [top_clock_buffer clk_lanes_$side sg13g2_buf_16 $column_x $y]
  [$inst findITerm A] connect $hub_net
  set branch($side) [top_clock_net clk_lanes_$side]
  [$inst findITerm X] connect $branch($side)
}
foreach iterm $lane_pins {
  set name [[$iterm getInst] getName]
  set side [expr {$name in {u_lane0 u_lane1} ? "north" : "south"}]
  $iterm connect $branch($side)
  puts "Pre-CTS: $name/core_clk on [$branch($side) getName]"
}

# Regions of the top's logic
# The top's registers stand in the spine and in the column above and below
# it. One tree over all of them spanned the die: its branch points fell
# inside the lanes and were legalized up to 1.4 mm away (1.44 ns of wire at
# the slow corner in run T10), and gated nets that ran the spine's whole
# width got 11 levels. Each region gets a tree of its own: north and south
# of the spine in the column, and the spine west and east of the column.
set ::top_regions {north south west east}
proc top_region {x y} {
  if {$y > $::top_spine_top} { return north }
  if {$y < $::top_spine_bottom} { return south }
  if {$x < $::top_column_x} { return west }
  return east
}
set ::top_spine_top $spine_top
set ::top_spine_bottom $spine_bottom
set ::top_column_x $column_x
proc top_iterm_region {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [top_region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc top_place_at_sinks {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
  $inst setPlacementStatus PLACED
}

# Region of a clock gate: that of its registers
# The placer can leave a gate in another region than its registers, and the
# gate would then join the other region's chain (one gate's 96 registers in
# the west spine hung on the east chain through 1.9 mm of wire in a trial).
proc top_gate_region {inst} {
  set counts [dict create]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict incr counts [top_iterm_region $iterm]
  }
  set best ""
  dict for {region count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} { set best $region }
  }
  return $best
}

# Clone each core_clk gate whose registers stand in more than one region
# Every gate stands at the centre of its registers. The clone takes the same
# enable and test enable and clocks the registers of one region, so that
# each gated net stays inside its region. The gated clock of every register
# is the same function as before.
set clones 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  if {[$inst findITerm CLK] ni $top_pins} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set by_region [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict lappend by_region [top_iterm_region $iterm] $iterm
  }
  if {[dict size $by_region] < 2} {
    top_place_at_sinks $inst [lindex [dict values $by_region] 0]
    continue
  }
  # The gate keeps the region with the most registers
  set keep ""
  dict for {region sinks} $by_region {
    if {$keep eq "" || [llength $sinks] > [llength [dict get $by_region $keep]]} { set keep $region }
  }
  # Stand the gate by the registers that it keeps
  top_place_at_sinks $inst [dict get $by_region $keep]
  dict for {region sinks} $by_region {
    if {$region eq $keep} continue
    set name clk_gate_clone_$clones
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "GCLK"} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      } elseif {$iterm in $top_pins} {
        # The gate's clock pin was taken off the port's net above
        lappend top_pins [$clone findITerm $pin]
      }
    }
    set clone_net [top_clock_net $name]
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $clone_net
    }
    top_place_at_sinks $clone $sinks
    incr clones
  }
}
puts "Pre-CTS: $clones clock gates cloned into the regions of their registers"

# Pad each region's subtree once, on its common trunk
# The lanes' registers are clocked a lane insertion delay after their pins,
# so the top's registers need the same delay more than the lanes' pins. It
# stands here once a region as a chain of buffers, which scale with the
# lanes' own tree buffers across corners, and post_cts.tcl sets each chain's
# length from the built tree.
proc top_pad_chain {name from_net stages x y} {
  set net $from_net
  for {set index 1} {$index <= $stages} {incr index} {
    set inst [top_clock_buffer ${name}_$index sg13g2_buf_4 $x $y]
    [$inst findITerm A] connect $net
    set net [top_clock_net ${name}_$index]
    [$inst findITerm X] connect $net
  }
  return $net
}
# The clock gates of a region get a chain apart from its registers: a gated
# register is clocked a gate and a gated tree later than its gate, and with
# one chain a region's free registers came 0.5 ns ahead of its gated ones
# (a trial of run T11).
set by_region [dict create]
foreach iterm $top_pins {
  set inst [$iterm getInst]
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    dict lappend by_region "clk_gate_pad_[top_gate_region $inst]" $iterm
  } else {
    dict lappend by_region "clk_pad_[top_iterm_region $iterm]" $iterm
  }
}
# The chains share their first CLOCK_PAD_STAGES stages, so that paths
# between regions see only the regions' own stages as clock paths apart.
set common_net [top_pad_chain clk_pad_common $hub_net $::env(CLOCK_PAD_STAGES) $column_x [expr {$hub_y + 5}]]
set ::top_chain_root [$common_net getName]
set region_nets {}
foreach region $::top_regions {
  foreach kind {clk_pad clk_gate_pad} {
    set chain ${kind}_$region
    if {![dict exists $by_region $chain]} continue
    set stages [expr {$kind eq "clk_pad" ? $::env(CLOCK_REGION_STAGES) : $::env(CLOCK_GATE_REGION_STAGES)}]
    set net [top_pad_chain $chain $common_net $stages $column_x [expr {$hub_y + 5}]]
    foreach iterm [dict get $by_region $chain] {
      $iterm connect $net
    }
    lappend region_nets $net
    puts "Pre-CTS: [llength [dict get $by_region $chain]] sinks of the $region region on [$net getName]"
  }
}

# Give the memories a branch of their own
# The memories are clocked 0.8 ns ahead of the registers that drive their
# inputs. With the path's own delay that covers their input hold of up to
# 1.02 ns at the slow corner without delay cells, and their read paths gain
# the same time. Their branch leaves the hub with a shorter chain, which
# post_cts.tcl also sets from the built tree.
set memory_net [top_pad_chain clk_memory_pad $hub_net $::env(CLOCK_MEMORY_PAD_STAGES) $column_x [expr {$hub_y - 5}]]
foreach iterm $memory_pins {
  $iterm connect $memory_net
}
puts "Pre-CTS: [llength $top_pins] top sinks after $::env(CLOCK_PAD_STAGES) common pad stages and\
  their regions' chains, memories after $::env(CLOCK_MEMORY_PAD_STAGES)"

# Name the nets that the tree builder builds
# Only the listed nets get a tree: the regions' padded subtrees, the
# memories' branch, the hclk tree and every gated net below them. The trunk and the
# lane branches above stay as placed here.
set hclk_net [[$block findBTerm hclk] getNet]
set loads [$hclk_net getITerms]
if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set hclk_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
set built [list [$memory_net getName] [$hclk_net getName]]
foreach net $region_nets {
  lappend built [$net getName]
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  lappend built [[[$inst findITerm GCLK] getNet] getName]
}
set built [lsort -unique $built]
# The tree builder splits the names at spaces, so they go as one plain string,
# without the braces that Tcl puts around names with brackets.
puts "Pre-CTS: tree builder gets [llength $built] nets"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join $built " "]]
global_connect
