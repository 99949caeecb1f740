# Top hook after global placement

# Give the channels their rows back
set block [ord::get_db_block]
foreach row $::channel_rows {
  odb::dbRow_create $block {*}$row
}
puts "Channels: [llength $::channel_rows] rows restored for repeaters"

# Stitch the top's own scan chains
source $::env(COMMON_FLOW)/scan_stitch.tcl

# Record the flow's settings in the database
# The checker reads them back from any later database of the level.
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
    SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    continue
  }
  set property [odb::dbStringProperty_find $block flow.$name]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block flow.$name $::env($name)
  } else {
    $property setValue $::env($name)
  }
}
puts "Settings: recorded for the floorplan check"

# Supplies of the port buffers
global_connect
