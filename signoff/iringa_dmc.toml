# Iringa-DMC top level: sign-off configuration
include = "signoff/iringa_dmc.limits.toml"
design = "designs/iringa_dmc.json"
patience = 4

# The lane's views; the landing test takes its early views
[vars]
lane_views = "build/lane/views"

[files]
synth = "build/top/orfs/results/ihp-sg13g2/iringa_dmc/base/1_2_yosys.v"
odb = "build/top/orfs/results/ihp-sg13g2/iringa_dmc/base/6_final.odb"
gds = "build/top/orfs/results/ihp-sg13g2/iringa_dmc/base/6_final.gds"

# Kit memories, the lanes' included
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Hardened lane partition
[[macro]]
name = "dmc_lane"
lef = "$lane_views/dmc_lane.lef"
gds = "build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/6_final.gds"
lib = { slow = "$lane_views/dmc_lane_slow.lib", typical = "$lane_views/dmc_lane_typ.lib", fast = "$lane_views/dmc_lane_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iringa_dmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iringa_dmc_shift.sdc"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# The four-state reset check catches an unreset control output
[[fault]]
patch = "tests/faults/wb_last_unreset.patch"
command = "make fourstate"
says = "FOURSTATE FAIL"
