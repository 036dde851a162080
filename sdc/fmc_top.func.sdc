# Block fmc_top, functional mode

# Core clock
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clocks
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 20.0 [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 0.6 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$lane]
}

# Test controls
# Functional mode holds the clock muxes on the functional clocks and the scan
# enables low. Shift mode has its own constraints with the opposite values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan clock
# The SoC holds scan_clk low outside test. The partitions' views carry its
# arcs for shift mode, so it is held low here rather than left undefined.
set_case_analysis 0 [get_ports scan_clk]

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
# Budgets count from the mean clock arrival at the port registers, since the
# neighbours match the block's insertion delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West edge, pulse sequencer
set_input_delay {*}$outside -max 4.0 [get_ports fire_*]
set_input_delay {*}$outside -min 0.0 [get_ports fire_*]

# West edge, register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 5.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 5.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# North edge, frame stream
set frame_outputs [get_ports {frame_data[*] frame_valid frame_last}]
set_output_delay {*}$outside -max 5.5 $frame_outputs
set_output_delay {*}$outside -min 0.0 $frame_outputs
set_input_delay {*}$outside -max 5.5 [get_ports frame_ready]
set_input_delay {*}$outside -min 0.0 [get_ports frame_ready]

# South edge, lanes
# Each deserializer launches its word with its own lane clock, so these
# inputs are timed against that clock at the pin.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane_word$lane\[*\] lane_mark$lane lane_valid$lane]]
  set_input_delay -clock lane_clk$lane -max 9.0 $lane_inputs
  set_input_delay -clock lane_clk$lane -min 1.0 $lane_inputs
}

# Chain outputs
# The chain ends are ordinary flops of their trees in this mode, so each
# output keeps its domain's port budget although only shift mode reads it.
# Chain 3k+2 ends on the lane tree of u_group<k>.
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[12] scan_out[13]}]
set_output_delay {*}$outside -max 5.0 $core_chain_outputs
set_output_delay {*}$outside -min 0.0 $core_chain_outputs
foreach lane {0 1 2 3} {
  set lane_chain_output [get_ports "scan_out\[[expr {3 * $lane + 2}]\]"]
  set lane_outside [at_mean_arrival lane_clk$lane]
  set_output_delay {*}$lane_outside -max 5.0 $lane_chain_output
  set_output_delay {*}$lane_outside -min 0.0 $lane_chain_output
}

# Asynchronous resets
# Every reset enters through a reset synchronizer, in the top or in a
# partition, whose first stage resolves the release. Bound the wire to them
# and drop hold.
set resets [get_ports {core_rst_n lane_rst_n*}]
set_max_delay 8.0 -from $resets
set_false_path -hold -from $resets
