# Channel-group partition: implementation settings
include = "signoff/fmc_group.limits.toml"
design = "designs/fmc_group.json"
patience = 4

[files]
synth = "build/fmc_group/results/1_synth.v"
odb = "build/fmc_group/final.odb"
gds = "build/fmc_group/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Partition pin budgets: 60% of the period outside, 40% inside
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "grp_ready"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "grp_*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [1.0, 9.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]

[[mode]]
name = "func"
sdc = ["sdc/fmc_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/fmc_group.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are stitched in the flow after synthesis"

# Clock-domain crossings of the lane buffer and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer.write_gray", "u_lane_buffer.read_gray"]
reason = "Gray write and read pointers of the lane buffer, each through a two-flop synchronizer and bounded to 8.0 ns (specification, Lane buffer and Gray pointer buses)"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer.lane_running", "u_lane_buffer.stopped"]
reason = "running and stop flags of the lane reset handshake, each through a two-flop synchronizer (specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_lane_buffer.g_entry*.entry_data"]
reason = "lane buffer words, read on core_clk only after the synchronized write pointer has passed the entry, at least one core cycle after the write (specification, Lane buffer)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the partition's own reset synchronizers (specification, Clocks resets and test)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode holds every reset synchronizer output inactive, so the reset ports reach only the synchronizers themselves"

# Ports that are constant or unread by design
[[allow]]
what = "constant_output"
names = ["grp_flags[3]"]
reason = "flag 3 of a frame is always 0 (specification, Frames)"

[[allow]]
what = "unread_input"
names = ["ctl_gate_blocks[5]"]
reason = "the gate is 1 to 32 blocks, and only gate_blocks - 1, which fits in five bits, is used"
