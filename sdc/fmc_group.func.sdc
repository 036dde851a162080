# Partition fmc_group, functional mode

# Core clock
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clock
create_clock -name lane_clk -period 20.0 [get_ports lane_clk]
set_clock_uncertainty -setup 0.6 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# Test controls
# Functional mode holds the clock muxes on the functional clocks and the scan
# enables low. Shift mode has its own constraints with the opposite values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Chain inputs
# The SoC holds the chain inputs low outside test, and with scan_en low no
# register takes them, so they carry no functional timing.
set_case_analysis 0 [get_ports {scan_in[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Core ports
# Each side of the partition boundary gets its share of the period, 60% to the
# top and 40% inside, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {ctl_* grp_ready}]
set core_outputs [get_ports {sts_* grp_valid grp_data[*] grp_last grp_chan[*] grp_seg[*] grp_bits[*] grp_firings[*] grp_flags[*] grp_tx[*] grp_seq[*] grp_tag[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 6.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 6.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Chain outputs
# The chain ends are ordinary flops of their trees in this mode, so each
# output keeps its domain's port budget although only shift mode reads it.
set core_chain_outputs [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -max 6.0 $core_chain_outputs
set_output_delay {*}$outside -min 0.0 $core_chain_outputs
set lane_outside [at_mean_arrival lane_clk]
set_output_delay {*}$lane_outside -max 6.0 [get_ports {scan_out[2]}]
set_output_delay {*}$lane_outside -min 0.0 [get_ports {scan_out[2]}]

# Lane ports
# The deserializer launches the word with lane_clk, so these inputs are timed
# against the clock at the pin.
set lane_inputs [get_ports {lane_word[*] lane_mark lane_valid}]
set_input_delay -clock lane_clk -max 9.0 $lane_inputs
set_input_delay -clock lane_clk -min 1.0 $lane_inputs

# Asynchronous resets
# Both resets enter through the partition's own reset synchronizers, whose
# first stage resolves the release. Bound the wire to them and drop hold.
set_max_delay 8.0 -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# Lane buffer, lane to core
# The Gray write pointer and the lane's running flag enter core_clk through
# two-flop synchronizers. Bound each bit to its first stage so that the
# pointer never shows a skipped value, and drop the meaningless hold check.
set lane_to_core_sync [get_pins -hierarchical {*u_write_sync.stage1*/D *u_running_sync.stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lane_clk] -to $lane_to_core_sync
set_false_path -hold -from [get_clocks lane_clk] -to $lane_to_core_sync

# Lane buffer, core to lane
# The Gray read pointer and the stop flag go back through synchronizers of
# their own, bounded in the same way.
set core_to_lane_sync [get_pins -hierarchical {*u_read_sync.stage1*/D *u_stop_sync.stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_lane_sync
set_false_path -hold -from [get_clocks core_clk] -to $core_to_lane_sync

# Lane buffer storage
# A word is read only after its write pointer has passed the synchronizer,
# at least one core cycle after the write. Bounding the storage read below
# that keeps the word settled before it can be taken.
set lane_storage [get_cells -hierarchical *u_lane_buffer.g_entry*entry_data*]
set_max_delay 8.0 -ignore_clock_latency -from $lane_storage -to [get_clocks core_clk]
set_false_path -hold -from $lane_storage -to [get_clocks core_clk]
