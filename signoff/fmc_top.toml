# Block top: implementation settings
include = "signoff/fmc_top.limits.toml"
design = "design.json"
patience = 8

# Partition views: the routed partition's, or "abstract" for the placed one's
[vars]
views = "views"

[files]
synth = "build/fmc_top/results/1_synth.v"
odb = "build/fmc_top/final.odb"
gds = "build/fmc_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "fmc_group"
lef = "build/fmc_group/$views/fmc_group.lef"
gds = "build/fmc_group/final.gds"
lib = { slow = "build/fmc_group/$views/fmc_group_slow.lib", typical = "build/fmc_group/$views/fmc_group_typ.lib", fast = "build/fmc_group/$views/fmc_group_fast.lib" }
report = "build/signoff/fmc_group/report.json"

# Scan chain ends in functional mode: each keeps its tree's port budget
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Scan shift: every port against scan_clk, 60% of its period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]

[[mode]]
name = "func"
sdc = ["sdc/fmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/fmc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are stitched in the flow after synthesis"
