# Register stages of the lane's completion step

# Read the lane
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
puts "stages: reading $::env(LANE_NETLIST)"
read_verilog $::env(LANE_NETLIST)
link_design dmc_lane
create_clock -name core_clk -period 8.333 [get_ports core_clk]

# Operand and result registers
set p_registers [get_cells -of_objects [get_pins -quiet {accumulator/entry_row*.p_entry*/D}]]
set residual_registers [get_cells -of_objects [get_pins -quiet {accumulator/residual_half*.residual_beat_data*/D}]]
set result_inputs [get_pins -quiet {accumulator/out_row*.row_data*/D}]
puts "stages: [llength $p_registers] P registers, [llength $residual_registers] residual registers,\
  [llength $result_inputs] result registers"
# Bit 0 of P never reaches the result, so synthesis may drop its 16 registers
if {[llength $p_registers] < 368 || [llength $residual_registers] != 192 || [llength $result_inputs] != 96} {
  puts "LATENCY2 netlist not run: the accumulator registers were not all found: FAIL"
  exit 1
}
set result_names {}
foreach pin $result_inputs {
  lappend result_names [get_full_name $pin]
}

# Register data inputs reached from the given registers through logic alone
# Every timing path runs from one register to the next, so a path's endpoint
# is one register stage after its startpoint.
proc data_inputs_reached {registers} {
  set reached [dict create]
  foreach path_end [find_timing_paths -from $registers -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "D"} {
      dict set reached [get_full_name $pin] [list $pin $path_end]
    }
  }
  return $reached
}

# Count the stages from each operand group to every result register
set stages_worst 0
foreach {group frontier} [list "P registers" $p_registers "residual registers" $residual_registers] {
  set stage_of [dict create]
  set sample ""
  for {set stage 1} {$stage <= 4 && [dict size $stage_of] < [llength $result_names]} {incr stage} {
    set reached [data_inputs_reached $frontier]
    set next {}
    dict for {name found} $reached {
      lassign $found pin path_end
      if {[lsearch -exact $result_names $name] >= 0} {
        if {![dict exists $stage_of $name]} {
          dict set stage_of $name $stage
          if {$sample eq ""} {
            set sample $path_end
          }
        }
      } else {
        lappend next [get_cells -of_objects $pin]
      }
    }
    puts "stages: $group stage $stage reaches [dict size $reached] register inputs,\
      [dict size $stage_of] of [llength $result_names] result registers so far"
    if {[llength $next] == 0} {
      break
    }
    set frontier $next
  }

  set group_worst 0
  foreach name $result_names {
    if {![dict exists $stage_of $name]} {
      puts "stages: ERROR $name is not reached from the $group"
      set group_worst 99
    } elseif {[dict get $stage_of $name] > $group_worst} {
      set group_worst [dict get $stage_of $name]
    }
  }
  puts "stages: $group to result registers: $group_worst register stage(s)"
  if {$group_worst > $stages_worst} {
    set stages_worst $group_worst
  }

  # List one path cell by cell
  if {$sample ne ""} {
    set path_cells {}
    foreach point [get_property $sample points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if {[llength $path_cells] == 0 || $cell ne [lindex $path_cells end]} {
        lappend path_cells $cell
      }
    }
    set registers_between 0
    foreach cell [lrange $path_cells 1 end-1] {
      puts "stages:   [get_property $cell ref_name]  [get_full_name $cell]"
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]] > 0} {
        incr registers_between
      }
    }
    puts "stages: sample path from [get_full_name [lindex $path_cells 0]] to [get_full_name [lindex $path_cells end]]:\
      [expr {[llength $path_cells] - 2}] cells between, $registers_between of them registers"
  }
}

# Verdict
set verdict [expr {$stages_worst == 1 ? "PASS" : "FAIL"}]
if {$stages_worst >= 99} {
  puts "LATENCY2 netlist some result registers are not reached from the operands, bound 1 cycle: FAIL"
} else {
  puts "LATENCY2 netlist $stages_worst register stage(s) from P and residual registers to the result register,\
    bound 1 cycle: $verdict"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
