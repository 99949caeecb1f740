# Top hook after global placement

# Give the columns' mouths their rows back
set block [ord::get_db_block]
foreach row $::mouth_rows {
  odb::dbRow_create $block {*}$row
}
puts "Columns: [llength $::mouth_rows] rows of the mouths restored for port buffers and repeaters"

# Stitch the top's own scan chains
source $::env(COMMON_FLOW)/scan_stitch.tcl

# Buffer the scan outputs
# The chains' last flip-flops and the lanes' scan outputs drive the ports
# straight, some of them along with functional loads, so each scan_out gets
# a buffer of its own at its pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && \
      [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ suffix
  set buffer [odb::dbInst_create $block $buffer_master scan_port_buffer_$suffix]
  set port_net [odb::dbNet_create $block scan_port_$suffix]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "Scan: [$bterm getName] buffered by [$buffer getName]"
}

# Share the tie cells among nearby pins
source $::env(COMMON_FLOW)/tie_share.tcl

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
