# Iringa-DMC constraints of both modes

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Transition limit
# The kit allows 2.5 ns, while a clock gate's enable setup grows from about
# 0.1 ns at a sharp edge to 0.7 ns at that slew, so every net is held to 1 ns.
set_max_transition 1.0 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Register crossing, hclk to core_clk
# The clocks are asynchronous and the handshake holds the data until its request is synchronized, so bound the wire and cell delay to one core period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Register crossing, core_clk to hclk
# The acknowledge and read data are held until the hclk side has synchronized the acknowledge, so bound them to one core period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Core reset
# core_rst_n is asserted at any time and released through the synchronizers, so bound its wires to one core period instead of a port budget.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports core_rst_n]
# Its release is timed at the synchronizers' outputs, so the pin itself has no hold relation to either clock.
set_false_path -hold -from [get_ports core_rst_n]
