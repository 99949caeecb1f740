# Lane clock, drivers and loads

# Clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limit
# The top holds every net to 1 ns (a clock gate's enable setup grows with the
# slew at its pin), and the lane's nets are part of the same paths.
set_max_transition 1.0 [current_design]

# Port drivers and loads
# Views of the block leave the drivers out: write_timing_model would add the
# clock port's driver to every arc of the model.
# The clock arrives from the top's tree, whose branch to each pair of lanes
# is driven by an sg13g2_buf_16. Sign-off takes a mid-size driver at most, so
# an sg13g2_buf_8 drives core_clk here, a little slower than the top.
# Outputs carry the loads that they see in the top: the wire to the top's
# port buffer or first register in the band, up to about 180 fF on the
# longest in run T8, so every output is sized for 180 fF.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set driven {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "core_clk"} {
      lappend driven $port
    }
  }
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
}
set_load 0.180 [all_outputs]
