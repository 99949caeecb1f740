# Top floorplan facts

# Facts of every level
source $::env(COMMON_FLOW)/floorplan_facts.tcl

# Clock port of a flop, traced back through buffers and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 100 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [[$driver getInst] findITerm A]
    }
  }
  return "none"
}

# Scan flops by clock, and the places of all registers
# Registers are flip-flops, latches and clock gates.
set scan_clocks {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^sg13g2_(s?df|dl[lh]|slgcp)} [$master getName]]} {
    continue
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_clocks [$inst getName] [json_string [clock_port $inst]]
  }
  lappend registers [json_object [list name [json_string [$inst getName]] box [box_microns [$inst getBBox]]]]
}
puts "Facts: [expr {[llength $scan_clocks] / 2}] scan flops by clock, [llength $registers] registers"

# Add them to the facts file
set handle [open $::env(FACTS_JSON)]
set text [string trimright [read $handle]]
close $handle
if {[string index $text end] ne "\}"} {
  error "Facts: $::env(FACTS_JSON) does not end in a JSON object"
}
set out [open $::env(FACTS_JSON) w]
puts $out "[string range $text 0 end-1],[json_string scan_clocks]:[json_object $scan_clocks],[json_string registers]:[json_list $registers]\}"
close $out
puts "Facts: scan clocks and registers added to $::env(FACTS_JSON)"
