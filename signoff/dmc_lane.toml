# Iringa-DMC lane partition: sign-off configuration
include = "signoff/dmc_lane.limits.toml"
design = "designs/dmc_lane.json"
patience = 3

# The lane after its ECO round; the flow's own results are in build/lane
[vars]
results = "build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco"

[files]
synth = "build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's memories, which the top's bench around the lane needs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Inputs that the lane does not read
[[allow]]
what = "unread_input"
names = ["job_data[28]", "job_data[29]", "job_data[30]", "job_data[31]"]
reason = "bits 31 to 28 of a job header or term beat are 0 by the interface specification and carry nothing"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset arrives already synchronized from the top, which applies the test-mode reset bypass, and the lane's clock gates take scan_en as their test enable, so the lane has no use for the pin"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dmc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_lane_shift.sdc"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# Port budgets of the partition, derived in the lane constraints from the
# top's share of each crossing path in run R3's flat timing
# The top drives the clock pin from an sg13g2_buf_16 branch buffer; sign-off
# takes a mid-size driver at most, so the model is an sg13g2_buf_8.
[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_8"

# The outputs' load is the largest that a lane output sees in the top (about
# 180 fF in run T8), as in the lane constraints.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 180.0

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [-0.12, 2.0]

[[timing.port]]
name = ["job_*", "rsd_*", "out_*", "tbl_*"]
modes = ["func"]
input_ns = [-0.12, 4.0]
output_ns = [-0.18, 5.5]

# The core reset comes from the top's synchronizer across the spine to all
# four lanes (4.825 ns at u_lane0 in run R5), and no earlier than 1.30 ns
# after the mean clock arrival at the fast corner (about 0.81 ns without the
# top's hold delay cells).
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.5, 5.0]

[[timing.port]]
name = ["clk_en"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["ref_*", "job_*", "rsd_*", "out_*", "tbl_*", "clk_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [-0.3, 30.0]
output_pct = [-0.45, 30.0]

# In shift the top bypasses its reset synchronizer and core_rst_n stays at
# rest, so no path from the top reaches rst_n; its minimum stays the
# functional one.
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.5, 12.0]
