# Block top: implementation settings shared by every release of the block
include = "signoff/fmc_top.limits.toml"
patience = 8

# Partition views: the routed partition's, or "abstract" for the placed one's
[vars]
views = "views"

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

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable register field is STATUS, bits 11:0 (interface guide, Register port), so write data bits 31:12 reach no register"

# Clock-domain crossings of the block
# Each partition's own crossings are signed off with the partition.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the top's reset synchronizer (specification, Clocks resets and test)"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
to = ["u_group*.lane_rst_n"]
reason = "each lane reset goes straight to its partition, whose own reset synchronizers take it into lane_clk and core_clk"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2"]
to = ["u_group*.core_rst_n"]
reason = "the synchronized core reset enters each partition, which takes it into its lane_clk through a reset synchronizer of its own (u_core_reset_lane_sync)"

[[crossing]]
scheme = "static"
from = ["u_group*.grp_flags"]
to = ["u_merger.g_stream[*].u_buffer.entries"]
reason = "only grp_flags[3] is found here, a constant 0 with no timing arc in the partition's view (specification, Frames)"
