# Legalizer reach over the lanes

# Let legalization reach the rows from over a lane
# Repair at global routing puts repeaters along long wires, some of them
# over a lane and up to 448 um from the nearest row, beyond the legalizer's
# default reach of 100 rows. Every detailed_placement call of the session
# gets a reach of 1,000 by 600 um. In a trial of run T9 one repeater beside
# an SRAM halo still failed, while the same repair in a session of its own
# legalized every cell, so a failed call is made once more with twice the
# reach before it stops the flow.
if {[info commands ::project_detailed_placement] eq ""} {
  rename ::detailed_placement ::project_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" in $args} {
      return [::project_detailed_placement {*}$args]
    }
    if {[catch {::project_detailed_placement {*}$args -max_displacement {1000 600}} message]} {
      puts "Legalization failed ($message), once more with a reach of 2,000 by 1,200 um"
      ::project_detailed_placement {*}$args -max_displacement {2000 1200}
    }
  }
}
