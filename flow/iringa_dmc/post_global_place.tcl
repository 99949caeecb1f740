# Top hook after global placement

# Give the channels their rows back
set block [ord::get_db_block]
foreach row $::channel_rows {
  odb::dbRow_create $block {*}$row
}
puts "Channels: [llength $::channel_rows] rows restored for repeaters"

# Supplies of the port buffers
global_connect
