# Iringa-DMC top level: sign-off configuration
include = "signoff/iringa_dmc.limits.toml"
design = "designs/iringa_dmc.json"
patience = 4

# The lane's views after its ECO round, of which the landing test takes the early ones, and the flow's results
[vars]
lane_views = "build/lane_eco/views"
results = "build/top/orfs/results/ihp-sg13g2/iringa_dmc/eco"

[files]
synth = "build/top/orfs/results/ihp-sg13g2/iringa_dmc/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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
gds = "build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.gds"
lib = { slow = "$lane_views/dmc_lane_slow.lib", typical = "$lane_views/dmc_lane_typ.lib", fast = "$lane_views/dmc_lane_fast.lib" }

# Modes
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "the register slave treats every AHB-Lite transfer as a single beat to one register, so the burst type and the protection attributes change nothing that it does"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave starts a transfer on NONSEQ and SEQ alike and ignores IDLE and BUSY alike, and htrans[1] alone tells these two pairs apart"

[[allow]]
what = "unread_input"
names = ["cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "bits 59 to 29 are reserved in every kind of command beat (picture, macroblock and vector) by the interface specification, Command beats"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_host.request", "u_crossing.u_core.acknowledge"]
reason = "request and acknowledge of the register handshake, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_release.g_bit[*].u_meta", "u_core_reset_sync.u_release.g_bit[*].u_stable"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_release.g_bit[0].u_stable"]
modes = ["func"]
reason = "the core reset enters the fabric domain only through that domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_crossing.u_core.u_host_reset_sync.g_bit[*].u_meta"]
modes = ["func"]
reason = "the fabric reset enters the core domain only through a two-stage synchronizer, whose output holds off register accesses"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.u_host.request_data", "u_crossing.u_host.request_register", "u_crossing.u_host.request_write", "u_ahb_slave.table_low", "u_ahb_slave.table_select"]
reason = "the fabric side holds the access's register, data and table word from the request until the acknowledge returns, and the core side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.u_core.acknowledge_data"]
reason = "the core side holds the read data from the acknowledge until the request falls, and the fabric side takes it only on the synchronized acknowledge"
