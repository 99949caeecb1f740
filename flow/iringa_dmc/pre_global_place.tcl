# Top hook before global placement

# Keep the columns' mouths free of logic
# The pins over the corridors and at the columns' mouths stand on die edges
# where the lanes leave no rows, so their port buffers and repeaters can
# only be legalized into the columns' outer ends. Filled with logic by the
# placer, the north mouth left two repeaters without a site within reach
# (a trial of run T9). The rows of each column's outer 250 um leave for
# global placement and come back before repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set mouth [ord::microns_to_dbu 250]
set ::mouth_rows {}
foreach pair {{u_lane0 u_lane1} {u_lane2 u_lane3}} {
  lassign $pair west east
  set left [[[$block findInst $west] getBBox] xMax]
  set right [[[$block findInst $east] getBBox] xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $left || [$box xMax] > $right} continue
    if {[$box yMin] < [$core yMax] - $mouth && [$box yMax] > [$core yMin] + $mouth} continue
    lappend ::mouth_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] \
      [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
puts "Columns: [llength $::mouth_rows] rows of the mouths held back from global placement"
