# Starting utilization of a level

proc square_microns {value block} {
  return [expr {$value / double([$block getDbUnitsPerMicron]) ** 2}]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  return $::env($name)
}

set level [setting UTILIZATION_LEVEL]
set synth_odb [setting UTILIZATION_SYNTH_ODB]
set floorplan_odb [setting UTILIZATION_FLOORPLAN_ODB]
foreach file [list $synth_odb $floorplan_odb] {
  if {![file exists $file]} {
    error "missing database $file"
  }
}

# Read the slow corner's cells to tell buffers apart
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
puts "utilization: reading [file tail $liberty]"
read_liberty $liberty

# Read the core from the floorplan
# The floorplan database goes into a database of its own, beside the
# synthesis database that the session reads.
puts "utilization: reading $floorplan_odb"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set core [$floorplan_block getCoreArea]
set core_area [square_microns [expr {double([$core dx]) * [$core dy]}] $floorplan_block]
if {$core_area <= 0} {
  error "no core area in $floorplan_odb"
}

# Add up the cells at the floorplan, for comparison
# These include the scan flip-flops and the tie cells that the floorplan
# stage adds, and leave out ABC's buffers, which it removes.
set floorplan_area 0
set floorplan_cells 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
  set floorplan_area [expr {$floorplan_area + double([$master getWidth]) * [$master getHeight]}]
  incr floorplan_cells
}

# Sort the synthesized instances
# Every buffer in the synthesis netlist comes from ABC, since the RTL
# instantiates none, and the floorplan stage removes them.
puts "utilization: reading $synth_odb"
read_db $synth_odb
set block [ord::get_db_block]
set cell_area 0
set cell_count 0
set buffer_area 0
set buffer_count 0
set unknown {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros "{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]],\
      \"area\": [format %.2f [square_microns $size $block]]}"
    continue
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL"} {
    lappend unknown [$master getName]
    continue
  }
  if {[$cell is_buffer]} {
    set buffer_area [expr {$buffer_area + $size}]
    incr buffer_count
  } else {
    set cell_area [expr {$cell_area + $size}]
    incr cell_count
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] instances without a Liberty cell, such as [lrange [lsort -unique $unknown] 0 4]"
}
puts "utilization: $cell_count cells and $buffer_count buffers synthesized, [llength $macros] macros"

# Write the facts
set handle [open [setting UTILIZATION_JSON] w]
puts $handle "{\"level\": [json_string $level], \"stage\": \"start\", \"design\": [json_string [$block getName]],"
puts $handle " \"odb\": [json_string $synth_odb], \"core_odb\": [json_string $floorplan_odb],"
puts $handle " \"core_area\": [format %.2f $core_area],"
puts $handle " \"cell_area\": [format %.2f [square_microns $cell_area $block]], \"cells\": $cell_count,"
puts $handle " \"buffer_area\": [format %.2f [square_microns $buffer_area $block]], \"buffers\": $buffer_count,"
puts $handle " \"floorplan_cell_area\": [format %.2f [square_microns $floorplan_area $floorplan_block]],\
  \"floorplan_cells\": $floorplan_cells,"
puts $handle " \"macros\": \[[join $macros {, }]\]}"
close $handle
puts "utilization: wrote [setting UTILIZATION_JSON]"
