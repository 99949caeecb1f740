# Lane pins on the south edge

# Port groups, from the east end of the edge westward
# core_clk and clk_en take the east end, which every lane turns toward the
# north-south column between the lanes, where the top's clock trunk runs from
# the south channel to the spine: the trunk reaches them with the least wire.
# ref_ follows, on the side of the bank channel's mouth east of the memories,
# and tbl_ comes under the shift table; reset and scan close the row at the
# west end.
set groups {
  {core_clk} {clk_en} {ref_*} {job_*} {rsd_*} {out_*} {tbl_*} {rst_n} {scan_en test_mode scan_in* scan_out*}
}
set block [ord::get_db_block]
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend ports [$term getName]
  }
}
set ordered {}
foreach group $groups {
  set members {}
  foreach pattern $group {
    lappend members {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
  }
  lappend ordered $members
}
set placed [concat {*}$ordered]
if {[llength $placed] != [llength $ports] || [llength [lsort -unique $placed]] != [llength $ports]} {
  error "Pin groups cover [llength $placed] of [llength $ports] ports"
}

# Pitch along the edge
# Spread the pins over the edge less 20 um at each end and 10 um between
# groups, on whole Metal2 tracks, alternating Metal2 and Metal4.
set track 0.48
set margin 20.0
set gap 10.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set pin_length 0.8
set south [expr {[ord::dbu_to_microns [$die yMin]] + $pin_length / 2}]
set span [expr {$die_width - 2 * $margin - ([llength $groups] - 1) * $gap}]
set pitch [expr {min(4.8, floor($span / ([llength $placed] - 1) / $track) * $track)}]
puts "Pins: [llength $placed] ports in [llength $groups] groups at a pitch of $pitch um"

# Place each group
set x [expr {[ord::dbu_to_microns [$die xMax]] - $margin}]
set index 0
foreach members $ordered {
  foreach name $members {
    set x [expr {round($x / $track) * $track}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x $south] -pin_size [list 0.2 $pin_length] -force_to_die_boundary
    set x [expr {$x - $pitch}]
    incr index
  }
  puts "Pins: [lindex $members 0] to [lindex $members end] end at x = [format %.2f [expr {$x + $pitch}]] um"
  set x [expr {$x - $gap + $pitch}]
}
