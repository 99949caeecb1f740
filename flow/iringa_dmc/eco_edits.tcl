# Edits of the top's ECO rounds
# The common edits (sizing, then setup and hold), then buffers on the nets
# that sizing left over a limit on sign-off's wires and behind weak drivers
# on the paths that miss setup (eco_wire_buffers.tcl).

# Outputs over a slew on the paths that miss setup
# Looked at here, before any edit, while the timer holds sign-off's
# parasitics and agrees with sign-off, and again after the sizing; see
# eco_wire_buffers.tcl for why.
proc eco_path_outputs_over {limit} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set slew 0.0
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $slew} {
          set slew $value
        }
      }
      if {$slew > $limit} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $pins]
}
if {[info exists ::env(ECO_PATH_SLEW)] && $::env(ECO_PATH_SLEW) ne ""} {
  set ::eco_weak_start [eco_path_outputs_over $::env(ECO_PATH_SLEW)]
}

source [file join [file dirname [info script]] ../common/eco_edits.tcl]
source [file join [file dirname [info script]] ../common/eco_wire_buffers.tcl]
