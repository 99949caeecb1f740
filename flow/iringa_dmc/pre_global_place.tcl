# Top hook before global placement

# Take the channels' rows out of global placement
# The channels must hold no register but keep rows for repeaters. A soft
# blockage still let legalization put a register there, so the rows leave for
# global placement and come back before repair.
set block [ord::get_db_block]
set channel_left [[[$block findInst u_lane0] getBBox] xMax]
set channel_right [[[$block findInst u_lane1] getBBox] xMin]
set ::channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
    lappend ::channel_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] \
      [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
puts "Channels: [llength $::channel_rows] rows held back from global placement"
