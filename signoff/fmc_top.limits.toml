# Block top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# South edge: deserializer lanes, timed against the lane clock at the pin
[[timing.port]]
name = "lane_word*"
modes = ["func"]
input_ns = [1.0, 9.0]
against = "pin"

[[timing.port]]
name = "lane_mark*"
modes = ["func"]
input_ns = [1.0, 9.0]
against = "pin"

[[timing.port]]
name = "lane_valid*"
modes = ["func"]
input_ns = [1.0, 9.0]
against = "pin"

# West edge: pulse sequencer
[[timing.port]]
name = "fire_*"
modes = ["func"]
input_ns = [0.0, 4.0]

# West edge: register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# North edge: frame stream to the host bridge
[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[goal]]
figure = "bench_drain_cycles"
max = 5000

# Outline at RTL freeze: 4,481.76 x 2,230.20 um, four partitions in a row
[[goal]]
figure = "die_area_um2"
max = 10050000
