# Partition fmc_group, scan shift mode

# Scan clock
# Both clock muxes pass scan_clk in this mode, so it is the only clock.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test controls
# Shift mode selects scan_clk at every clock mux and holds the scan enables
# high. The functional constraints hold both low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Data ports
# Every register runs on scan_clk here, so the chain ports and the
# functional ports share one budget, 60% of the period outside.
source /opt/signoff/sdc.tcl
set data_inputs [get_ports {scan_in[*] ctl_* grp_ready lane_word[*] lane_mark lane_valid}]
set data_outputs [get_ports {scan_out[*] sts_* grp_valid grp_data[*] grp_last grp_chan[*] grp_seg[*] grp_bits[*] grp_firings[*] grp_flags[*] grp_tx[*] grp_seq[*] grp_tag[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 30.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 30.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Asynchronous resets
# The reset synchronizers still take both resets in this mode, although
# test_mode holds their outputs inactive. Bound the wire and drop hold.
set_max_delay 8.0 -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# Lane buffer crossings
# Both trees run on scan_clk in this mode, so the crossings that the
# functional constraints bound as asynchronous become paths inside one
# clock, with the core tree's latency about 1.1 ns above the lane tree's.
# Every flop of the partition is a scan flop in a chain, and with scan_en
# held high each one stores its chain input, never its D pin. The scan shift
# simulation of the routed netlist fails if any flop is clocked with its
# scan enable low or has no scan input (tests/scan/scan_shift_tb.sv), which
# is the assertion behind these two hold exceptions. Both end at D pins, so
# hold stays checked into every scan data input (SCD), which is the chain
# link that shift mode times, and into every scan enable and reset pin.
# Setup stays timed.
set shift_sync_inputs [get_pins -hierarchical {*u_write_sync.stage1*/D *u_running_sync.stage1*/D *u_read_sync.stage1*/D *u_stop_sync.stage1*/D}]
set_false_path -hold -to $shift_sync_inputs
set shift_lane_storage [get_cells -hierarchical *u_lane_buffer.g_entry*entry_data*]
set_false_path -hold -from $shift_lane_storage -to [get_pins -of_objects [all_registers] -filter {name == D}]
