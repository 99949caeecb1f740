# Utilization by level and region

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc square_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box} {
  return "\[[join [lmap value $box {format %.3f [microns $value]}] ,]\]"
}

# Read the level's database
set odb $::env(UTILIZATION_ODB)
set level $::env(UTILIZATION_LEVEL)
if {![file exists $odb]} {
  error "missing database $odb"
}
puts "utilization: reading $odb"
read_db $odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 20]

# Sort the instances
# Fill and decap cells are spacers in the kit's LEF and stay out of the cell
# area. Registers are flip-flops, latches and clock gates, as the floorplan
# check counts them, but not the sg13g2_dlygate hold buffers that share the
# latches' prefix.
set cell_area 0
set cell_count 0
set fill_area 0
set fill_count 0
set tap_count 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set size [expr {[$box getDX] * [$box getDY]}]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] [$master getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $size]
  } elseif {[$master isFiller]} {
    set fill_area [expr {$fill_area + $size}]
    incr fill_count
  } elseif {[string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
    incr tap_count
  } else {
    set cell_area [expr {$cell_area + $size}]
    incr cell_count
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend cells [list $x $y $size [regexp {^sg13g2_(s?df|dl[hl]|slgcp)} [$master getName]]]
  }
}
puts "utilization: $cell_count cells, [llength $macros] macros, $fill_count fill cells, $tap_count tap cells"

# Outline of each macro by master
proc boxes_of {pattern} {
  set found {}
  foreach macro $::macros {
    lassign $macro name master box
    if {[string match $pattern $master]} {
      lappend found $name $box
    }
  }
  return $found
}

# Draw the regions
# The top's regions are drawn as its placement report draws them. The
# lane's are the channel between the banks and the logic east and south of
# the macro column.
switch $level {
  top {
    foreach {name box} [boxes_of dmc_lane] {
      set lane($name) $box
    }
    foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
      if {![info exists lane($name)]} {
        error "no lane instance $name in $odb"
      }
    }
    set srams [boxes_of RM_IHPSG13_2P_512x32_c2_bm_bist]
    if {![llength $srams]} {
      error "no RM_IHPSG13_2P_512x32_c2_bm_bist in $odb"
    }
    set sram_left [tcl::mathfunc::min {*}[lmap {name box} $srams {lindex $box 0}]]
    set sram_right [tcl::mathfunc::max {*}[lmap {name box} $srams {lindex $box 2}]]
    set collector_top [tcl::mathfunc::max {*}[lmap {name box} $srams {lindex $box 3}]]
    set residual_bottom [tcl::mathfunc::min {*}[lmap {name box} $srams {lindex $box 1}]]
    set spine_bottom [lindex $lane(u_lane2) 3]
    set spine_top [lindex $lane(u_lane0) 1]
    set channel_left [lindex $lane(u_lane0) 2]
    set channel_right [lindex $lane(u_lane1) 0]
    set regions [list \
      "west end" [list [$core xMin] $spine_bottom [expr {$sram_left - $halo}] $spine_top] \
      "east end" [list [expr {$sram_right + $halo}] $spine_bottom [$core xMax] $spine_top] \
      "north band" [list [expr {$sram_left - $halo}] $collector_top [expr {$sram_right + $halo}] $spine_top] \
      "south band" [list [expr {$sram_left - $halo}] $spine_bottom [expr {$sram_right + $halo}] $residual_bottom] \
      "north channel" [list $channel_left $spine_top $channel_right [$core yMax]] \
      "south channel" [list $channel_left [$core yMin] $channel_right $spine_bottom]]
  }
  lane {
    set banks [boxes_of RM_IHPSG13_1P_512x64_c2_bm_bist]
    set tables [boxes_of RM_IHPSG13_1P_64x64_c2_bm_bist]
    if {[llength $banks] != 4 || [llength $tables] != 2} {
      error "expected two banks and one shift table in $odb"
    }
    set upper [lindex $banks 1]
    set lower [lindex $banks 3]
    if {[lindex $upper 1] < [lindex $lower 1]} {
      lassign [list $lower $upper] upper lower
    }
    set column_right [tcl::mathfunc::max {*}[lmap {name box} [concat $banks $tables] {lindex $box 2}]]
    set column_bottom [tcl::mathfunc::min {*}[lmap {name box} [concat $banks $tables] {lindex $box 1}]]
    set regions [list \
      "bank channel" [list [$core xMin] [lindex $lower 3] [expr {$column_right + $halo}] [lindex $upper 1]] \
      "east of the macros" [list [expr {$column_right + $halo}] [expr {$column_bottom - $halo}] [$core xMax] [$core yMax]] \
      "south of the macros" [list [$core xMin] [$core yMin] [$core xMax] [expr {$column_bottom - $halo}]]]
  }
  default {
    error "unknown level $level, expected top or lane"
  }
}

# Add up rows and cells in each region
# A cell counts where its centre lies. One outside every region counts as
# elsewhere, so that none goes missing.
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
set area(elsewhere) 0
set count(elsewhere) 0
set registers(elsewhere) 0
foreach cell $cells {
  lassign $cell x y size register
  set home elsewhere
  foreach {name box} $regions {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set home $name
      break
    }
  }
  set area($home) [expr {$area($home) + $size}]
  incr count($home)
  incr registers($home) $register
}

# Write the facts
set region_facts {}
foreach {name box} [concat $regions [list elsewhere {}]] {
  set row_area [expr {[info exists rows($name)] ? [square_microns $rows($name)] : 0}]
  lappend region_facts "{\"name\": [json_string $name], \"box\": [expr {$box eq {} ? {null} : [json_box $box]}],\
    \"row_area\": [format %.2f $row_area], \"cell_area\": [format %.2f [square_microns $area($name)]],\
    \"cells\": $count($name), \"registers\": $registers($name)}"
}
set macro_facts {}
foreach macro $macros {
  lassign $macro name master box size
  lappend macro_facts "{\"name\": [json_string $name], \"master\": [json_string $master],\
    \"box\": [json_box $box], \"area\": [format %.2f [square_microns $size]]}"
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set handle [open $::env(UTILIZATION_JSON) w]
puts $handle "{\"level\": [json_string $level], \"stage\": \"final\", \"design\": [json_string [$block getName]], \"odb\": [json_string $odb],"
puts $handle " \"core\": [json_box $core_box], \"core_area\": [format %.2f [square_microns [expr {[$core dx] * [$core dy]}]]],"
puts $handle " \"cell_area\": [format %.2f [square_microns $cell_area]], \"cells\": $cell_count,"
puts $handle " \"fill_area\": [format %.2f [square_microns $fill_area]], \"fill_cells\": $fill_count, \"tap_cells\": $tap_count,"
puts $handle " \"macros\": \[[join $macro_facts {, }]\],"
puts $handle " \"regions\": \[[join $region_facts {, }]\]}"
close $handle
puts "utilization: wrote $::env(UTILIZATION_JSON)"
