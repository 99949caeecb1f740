# Iringa-DMC functional mode

# Clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name hclk -period 10.0 [get_ports hclk]

source constraints/iringa_dmc_common.tcl

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Memory read return, north
set_input_delay {*}$core -max 4.5 [get_ports {mrd_valid mrd_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {mrd_valid mrd_data[*]}]
set_output_delay {*}$core -max 4.2 [get_ports mrd_ready]
set_output_delay {*}$core -min 0.0 [get_ports mrd_ready]

# Memory read request and writeback, north
set_input_delay {*}$core -max 4.5 [get_ports {mrq_ready wb_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {mrq_ready wb_ready}]
set_output_delay {*}$core -max 4.2 [get_ports {mrq_valid mrq_addr[*] wb_valid wb_last wb_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {mrq_valid mrq_addr[*] wb_valid wb_last wb_data[*]}]

# Command and residual, west
set_input_delay {*}$core -max 3.0 [get_ports {cmd_valid cmd_data[*] res_valid res_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cmd_valid cmd_data[*] res_valid res_data[*]}]
set_output_delay {*}$core -max 3.0 [get_ports {cmd_ready res_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {cmd_ready res_ready}]

# AHB-Lite and its reset, south
set_input_delay {*}$fabric -max 4.5 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_output_delay {*}$fabric -max 4.5 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Scan, half a period
# scan_en and the chains into the lanes and the top's core domain are timed on core_clk, chain 11 on hclk.
set core_chain_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
set core_chain_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}
set_input_delay {*}$core -max 4.167 [get_ports $core_chain_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_chain_in]
# scan_en stays at 0 through functional operation and changes only in test,
# where the shift mode times it. The flow sees it here only so that the shift
# paths get hold repair, so it is given the whole period for its fan-out to
# the top's 7,900 flip-flops and four lane ports instead of half of it.
set_input_delay {*}$core 0.0 [get_ports scan_en]
set_input_delay {*}$fabric -max 5.0 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$core -max 4.167 [get_ports $core_chain_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_chain_out]
set_output_delay {*}$fabric -max 5.0 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[11]}]

# Test mode
# The zero delay only gives the pin a clock; the bound below replaces a budget.
set_input_delay {*}$core 0.0 [get_ports test_mode]

# Scan controls at rest
# Sign-off holds scan_en and test_mode at 0, as the functional mode defines
# them. The flow reads this file too and leaves them free there, so that
# placement and repair also see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Hold test_mode at 0 in the flow as well. Set, it hands both resets
  # straight to every register's reset pin, a path that neither sign-off mode
  # times, and 1,534 of the 1,596 failing endpoints after run T6's clock tree
  # were such reset pins, which took the flow's repair away from real paths.
  set_case_analysis 0 [get_ports test_mode]
  # test_mode is static and has no budget, so bound its paths to the reset and clock-gate pins to one core period.
  set_max_delay 8.333 -ignore_clock_latency -from [get_ports test_mode]
  # A static pin has no hold relation to either clock.
  set_false_path -hold -from [get_ports test_mode]
}

# Core reset
# The pin carries no budget of its own, since its set_max_delay bounds every path from it. Its zero delay
# counts from the clock's ideal edge, not from the registers' mean arrival, so that the bound covers the
# reset network itself and not the clock tree's insertion delay as well.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
