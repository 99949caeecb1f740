# Iringa-DMC lane partition: sign-off configuration
include = "signoff/dmc_lane.limits.toml"
design = "designs/dmc_lane.json"
patience = 3

[files]
synth = "build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/1_2_yosys.v"
odb = "build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/6_final.odb"
gds = "build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/6_final.gds"

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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
