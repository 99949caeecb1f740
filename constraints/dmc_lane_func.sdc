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
# period less 0.25 ns of uncertainty. The shares are taken from the top as
# placed and routed: the flat timing of run R3 (both levels' final netlists
# and extracted parasitics), with a margin for the next build of the top.
# Every lane output leaves a register through one port buffer, so the lane
# needs about 1.3 ns of an output's period and the top takes the rest.
#   ref_*   2.0 ns  The top's route register sits beside the lane's port
#                   group: clock to output and a port buffer (1.216 ns in R3).
#                   The lane carries the beat some 500 um north to the bank
#                   write registers in the channel between the banks, so it
#                   keeps 6.1 ns.
#   job_*, rsd_*, out_*, tbl_*
#           4.0 ns  Inputs: registers in the top's band, across the spine from
#                   the lane's south edge (3.355 ns in R3); the lane decodes
#                   or buffers the beat behind its port.
#           5.5 ns  Outputs: out_valid and out_last feed about 4.7 ns of the
#                   collector's and the dispatcher's slot-count logic in the
#                   top (5.062 ns in R3), so the lane keeps 2.58 ns.
#   rst_n   5.0 ns  The core reset leaves the top's synchronizer in the
#                   spine and is buffered to all four lanes (4.825 ns at
#                   u_lane0 in R5, with the top's hold delay for its own
#                   removal checks); the lane buffers it to every register.
#   clk_en  1.8 ns  A top flip-flop at the lane's port group drives the root
#                   clock gate beside it (1.295 ns in R3, 1.477 ns in R1). The
#                   enable ends in the gate's clock-gating check, whose clock
#                   reaches the gate about one lane insertion delay before
#                   the top's and the lane's registers, so the lane's share
#                   shrinks by that delay.
#   scan_in*, scan_out*
#           70%     The top gives its own scan ports half the period and then
#                   buffers the chain across the die without a register, so
#                   its share reaches 66% in R3 (5.530 ns).
#   scan_en, test_mode
#           50%     The top's convention for scan controls in functional
#                   mode. Sign-off holds both at 0 there, so no path from
#                   them is timed; the flow leaves them free, and scan_en
#                   ends in the clock gates' SCE check, whose early clock
#                   leaves no room for a larger share.
# Minimum delays: the top's data reach the lane's inputs up to 0.052 ns before
# the mean clock arrival at the fast corner in R3, and its capturing registers
# need the lane's outputs held up to 0.089 ns after it, so inputs take
# -0.12 ns and outputs -0.18 ns, about 0.07 and 0.09 ns beyond R3. rst_n
# comes from a register that the top clocks with its own, padded to the
# lanes' insertion, and reaches the lanes 1.30 ns after the mean clock
# arrival at the earliest (R5, fast corner), or about 0.81 ns without the top's
# two hold delay cells (0.49 ns at fast); it takes 0.5 ns. At -0.12 ns the lane
# put a 0.64 ns delay cell behind rst_n (R5), which the top's reset paths then
# carried at the slow corner.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set near_inputs [get_ports {ref_*}]
set band_inputs [get_ports -filter "direction == input" {job_* rsd_* out_* tbl_*}]
set band_outputs [get_ports -filter "direction == output" {job_* rsd_* out_*}]
set scan_controls [get_ports {scan_en test_mode}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set scan_budget [expr {0.7 * $period}]
set control_budget [expr {0.5 * $period}]

set_input_delay {*}$outside -max 2.0 $near_inputs
set_input_delay {*}$outside -min -0.12 $near_inputs
set_input_delay {*}$outside -max 4.0 $band_inputs
set_input_delay {*}$outside -min -0.12 $band_inputs
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.5 [get_ports rst_n]
set_output_delay {*}$outside -max 5.5 $band_outputs
set_output_delay {*}$outside -min -0.18 $band_outputs
set_input_delay {*}$outside -max 1.8 [get_ports clk_en]
set_input_delay {*}$outside -min 0.0 [get_ports clk_en]
set_input_delay {*}$outside -max $control_budget $scan_controls
set_input_delay {*}$outside -min 0.0 $scan_controls
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
