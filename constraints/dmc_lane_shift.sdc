# Lane scan shift constraints

set period 40.0
source constraints/dmc_lane_common.tcl

# Shift mode
# Shift holds scan_en and test_mode at 1: every scan flop takes its SCD input
# and every clock gate is forced open through its SCE pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port budgets
# Every port gets 30% of the shift period on the top's side: the top gives its
# own ports a quarter of it and buffers the chains across the die, which
# takes its share to 28.4% (11.363 ns) in run R3's flat timing. The minimum
# delays are the functional ones, -0.12 ns on inputs and -0.18 ns on outputs,
# as fractions of the shift period, and rst_n's 0.5 ns: in shift the top
# bypasses its reset synchronizer and core_rst_n stays at rest (integration
# guide, "Resets and start-up"), so no path from the top reaches rst_n there.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set data_inputs [get_ports -filter "direction == input" {ref_* job_* rsd_* out_* tbl_* clk_en rst_n scan_in*}]
set data_outputs [all_outputs]
set shift_budget [expr {0.3 * $period}]

set_input_delay {*}$outside -max $shift_budget $data_inputs
set_input_delay {*}$outside -min [expr {-0.003 * $period}] $data_inputs
set_input_delay {*}$outside -min 0.5 [get_ports rst_n]
set_output_delay {*}$outside -max $shift_budget $data_outputs
set_output_delay {*}$outside -min [expr {-0.0045 * $period}] $data_outputs
