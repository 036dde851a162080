# Block fmc_top, scan shift mode

# Scan clock
# Every clock mux passes scan_clk in this mode, so it is the only clock.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test controls
# Shift mode selects scan_clk at every clock mux and holds the scan enables
# high. The functional constraints hold both low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Lane clocks
# The partitions' clock muxes pass scan_clk in this mode, so the lane clocks
# reach no register and are held low.
set_case_analysis 0 [get_ports {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]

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
set data_inputs [get_ports {scan_in[*] fire_* reg_req reg_write reg_addr[*] reg_wdata[*] frame_ready lane_word* lane_mark* lane_valid*}]
set data_outputs [get_ports {scan_out[*] reg_ack reg_rdata[*] frame_data[*] frame_valid frame_last}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 30.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 30.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Asynchronous resets
# The reset synchronizers still take the resets in this mode, although
# test_mode holds their outputs inactive. Bound the wire and drop hold.
set resets [get_ports {core_rst_n lane_rst_n*}]
set_max_delay 8.0 -from $resets
set_false_path -hold -from $resets
