# Lane functional constraints

set period 8.333
source constraints/dmc_lane_common.tcl

# Scan controls at rest
# Sign-off holds scan_en and test_mode at 0, as the specification has them in
# functional mode. The flow reads this file too and leaves them free there, so
# that placement and repair also see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Port budgets
# Each delay is the top's share of a crossing path, counted from the mean
# clock arrival at the lane's registers; the lane keeps the rest of the
# period less 0.25 ns of uncertainty.
#   ref_*   2.0 ns  The top's route register sits beside the lane's port
#                   group: clock to output and a port buffer. The lane carries
#                   the beat some 500 um north to the bank write registers in
#                   the channel between the banks, so it keeps 6.1 ns.
#   job_*, rsd_*, out_*, tbl_*, rst_n
#           4.0 ns  Registers in the top's band, across the spine from the
#                   lane's south edge; the lane decodes or buffers the beat
#                   behind its port. Both sides get half the period.
#   clk_en  1.0 ns  A top flip-flop at the lane's port group drives the root
#                   clock gate beside it. The enable ends in the gate's
#                   clock-gating check, whose clock reaches the gate about one
#                   lane insertion delay before the top's and the lane's
#                   registers, so the lane's share shrinks by that delay.
#   scan_*, test_mode
#           50%     The top's convention for scan ports in functional mode.
# Minimum delays are 0: no beat changes before the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set near_inputs [get_ports {ref_*}]
set band_inputs [get_ports -filter "direction == input" {job_* rsd_* out_* tbl_* rst_n}]
set band_outputs [get_ports -filter "direction == output" {job_* rsd_* out_*}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set scan_budget [expr {0.5 * $period}]

set_input_delay {*}$outside -max 2.0 $near_inputs
set_input_delay {*}$outside -min 0.0 $near_inputs
set_input_delay {*}$outside -max 4.0 $band_inputs
set_input_delay {*}$outside -min 0.0 $band_inputs
set_output_delay {*}$outside -max 4.0 $band_outputs
set_output_delay {*}$outside -min 0.0 $band_outputs
set_input_delay {*}$outside -max 1.0 [get_ports clk_en]
set_input_delay {*}$outside -min 0.0 [get_ports clk_en]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
