# Iringa-DMC scan shift mode

# Clocks at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# Shift
# Hold the scan enable and test mode high, which opens every clock gate and hands both resets to their pins.
set_case_analysis 1 [get_ports scan_en]
# Test mode is static through the whole shift.
set_case_analysis 1 [get_ports test_mode]
# The fabric holds hresetn high through the whole shift, as it holds scan_en
# and test_mode. Timed, its 10 ns shift budget alone exceeds the 8.333 ns bound
# on its one path into the core domain, the data input of the synchronizer
# u_crossing/u_core/u_host_reset_sync, whose flip-flops take their scan input
# during the shift. In the functional mode hresetn stays free and fully timed.
set_case_analysis 1 [get_ports hresetn]
# The tester holds core_rst_n high as well. Test mode hands it straight to every register's reset pin,
# where its shift budget alone would exceed the 8.333 ns bound on its paths.
set_case_analysis 1 [get_ports core_rst_n]

source constraints/iringa_dmc_common.tcl

# Port budgets, a quarter period from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Core domain ports
set core_inputs [get_ports {mrd_valid mrd_data[*] mrq_ready wb_ready cmd_valid cmd_data[*] res_valid res_data[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {mrd_ready mrq_valid mrq_addr[*] wb_valid wb_last wb_data[*] cmd_ready res_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Fabric domain ports
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn scan_in[11]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[11]}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Core reset
set_input_delay {*}$core -max 10.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
