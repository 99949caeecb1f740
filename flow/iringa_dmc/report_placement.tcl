# Top placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STEM).odb $::env(REPORT_STEM).sdc

# Timing at the slow corner, with the SDC as written
# The stage's copy of the SDC lacks the derates, so read the level's own.
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
set slow [sta::find_scene slow]

# Slack in nanoseconds
# The timer gives seconds, and its display unit follows the first Liberty
# read, so both are set here.
set_cmd_units -time ns
proc nanoseconds {seconds} {
  return [expr {$seconds * 1e9}]
}
set slack [nanoseconds [sta::worst_slack_scene $slow max]]
set tns [nanoseconds [sta::total_negative_slack_scene_cmd $slow max]]
puts [format "Timing: slow corner worst setup slack %.3f ns, total negative slack %.3f ns" $slack $tns]

# Timing as sign-off reads the functional mode
# The flow's view leaves scan_en free at the functional period; sign-off holds it at 0.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TIMING_SDC)
set func_slack [nanoseconds [sta::worst_slack_scene $slow max]]
set func_tns [nanoseconds [sta::total_negative_slack_scene_cmd $slow max]]
puts [format "Timing: functional mode, slow corner worst setup slack %.3f ns, total negative slack %.3f ns" $func_slack $func_tns]
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
unset ::env(SIGNOFF_MODE)
read_sdc $::env(TIMING_SDC)
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3
report_checks -path_delay max -scenes slow -path_group hclk -fields {fanout capacitance slew} -digits 3

# Worst paths between registers, port paths aside
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {fanout capacitance slew} -digits 3

# Utilization by region
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 20]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc square_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

# Outlines of the lanes and SRAM rows
set lane_area 0
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set box [[$block findInst $name] getBBox]
  set lane($name) $box
  set lane_area [expr {$lane_area + [$box getDX] * [$box getDY]}]
}
set sram_area 0
set sram_left [$core xMax]
set sram_right [$core xMin]
set collector_top [$core yMin]
set residual_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  set sram_area [expr {$sram_area + [$box getDX] * [$box getDY]}]
  set sram_left [expr {min($sram_left, [$box xMin])}]
  set sram_right [expr {max($sram_right, [$box xMax])}]
  set collector_top [expr {max($collector_top, [$box yMax])}]
  set residual_bottom [expr {min($residual_bottom, [$box yMin])}]
}
set spine_bottom [$lane(u_lane2) yMax]
set spine_top [$lane(u_lane0) yMin]
set channel_left [$lane(u_lane0) xMax]
set channel_right [$lane(u_lane1) xMin]

# Regions: name and box
set regions [list \
  "west end" [list [$core xMin] $spine_bottom [expr {$sram_left - $halo}] $spine_top] \
  "east end" [list [expr {$sram_right + $halo}] $spine_bottom [$core xMax] $spine_top] \
  "north band" [list [expr {$sram_left - $halo}] $collector_top [expr {$sram_right + $halo}] $spine_top] \
  "south band" [list [expr {$sram_left - $halo}] $spine_bottom [expr {$sram_right + $halo}] $residual_bottom] \
  "north channel" [list $channel_left $spine_top $channel_right [$core yMax]] \
  "south channel" [list $channel_left [$core yMin] $channel_right $spine_bottom]]

proc inside {x y box} {
  lassign $box left bottom right top
  return [expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}]
}

# Row area in each region
foreach {name box} $regions {
  lassign $box left bottom right top
  set rows($name) 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min($right, [$row_box xMax]) - max($left, [$row_box xMin])}]
    set dy [expr {min($top, [$row_box yMax]) - max($bottom, [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set rows($name) [expr {$rows($name) + $dx * $dy}]
    }
  }
  set area($name) 0
  set count($name) 0
  set registers($name) 0
}

# Cells by region and by unit
set cell_area 0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set size [expr {[$box getDX] * [$box getDY]}]
  set cell_area [expr {$cell_area + $size}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set register [regexp {^sg13g2_(s?df|dl[lh])} [$master getName]]
  foreach {name region} $regions {
    if {[inside $x $y $region]} {
      set area($name) [expr {$area($name) + $size}]
      incr count($name)
      incr registers($name) $register
      break
    }
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {![string match u_* $unit] || [string match u_lane* $unit]} {
    set unit "(top)"
  }
  dict incr units $unit
  dict lappend centres $unit [list $x $y]
}

# Own region: the core less the lanes
set core_area [expr {[$core dx] * [$core dy]}]
set own [expr {$core_area - $lane_area}]
puts [format "Regions: own region %.0f um2, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  [square_microns $own] [square_microns $cell_area] [square_microns $sram_area] \
  [expr {100.0 * ($cell_area + $sram_area) / $own}]]
puts [format "  %-14s %10s %10s %7s %7s %10s" region "rows um2" "cells um2" density cells registers]
foreach {name box} $regions {
  set density [expr {$rows($name) > 0 ? 100.0 * $area($name) / $rows($name) : 0.0}]
  puts [format "  %-14s %10.0f %10.0f %6.1f%% %7d %10d" $name [square_microns $rows($name)] \
    [square_microns $area($name)] $density $count($name) $registers($name)]
}

# Unit placement: cell count and mean location
puts [format "  %-22s %7s %10s %10s" unit cells "x um" "y um"]
foreach unit [lsort [dict keys $units]] {
  set sum_x 0
  set sum_y 0
  foreach centre [dict get $centres $unit] {
    lassign $centre x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cells [dict get $units $unit]
  puts [format "  %-22s %7d %10.1f %10.1f" $unit $cells [microns [expr {$sum_x / $cells}]] [microns [expr {$sum_y / $cells}]]]
}

# Port registers: reached from a port through buffers only
proc port_register {iterm} {
  while {1} {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return ""
    }
    set next ""
    foreach pin [$inst getITerms] {
      if {[$iterm isInputSignal] && [$pin isOutputSignal]} {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getITermCount] == 2} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} { set next $load }
          }
        }
      } elseif {[$iterm isOutputSignal] && [$pin isInputSignal]} {
        set next [[$pin getNet] getFirstOutput]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
}

puts [format "  %-22s %9s %10s %10s %21s" "port registers" registers "x um" "y um" "x span um"]
foreach {name patterns} {"memory return" {mrd_*} "request, writeback" {mrq_* wb_*} \
    "command, residual" {cmd_* res_*} "AHB-Lite" {ahb_* hresetn}} {
  set found {}
  foreach bterm [$block getBTerms] {
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set wanted 1 }
    }
    set net [$bterm getNet]
    if {!$wanted || $net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set ends [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    } else {
      set ends [list [$net getFirstOutput]]
    }
    foreach iterm $ends {
      if {$iterm eq "NULL"} continue
      set register [port_register $iterm]
      if {$register ne ""} { lappend found $register }
    }
  }
  set found [lsort -unique $found]
  if {![llength $found]} continue
  set xs [lmap inst $found {microns [lindex [$inst getLocation] 0]}]
  set ys [lmap inst $found {microns [lindex [$inst getLocation] 1]}]
  puts [format "  %-22s %9d %10.1f %10.1f %10.1f to %8.1f" $name [llength $found] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
