[options]
mode bmc
depth 130
multiclock on

[engines]
abc bmc3

[script]
read_verilog -formal lane_clocks.v
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_reset_sync.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_sync.sv ../../gold/fmc_lane_buffer.sv ../../gold/fmc_gate_reader.sv ../../gate/fmc_gate_reader.sv sg13g2_slgcp_1.sv control_rules.sv early_watch.sv lane_path.sv lane_early.sv --top lane_early
prep -top lane_early

[files]
lane_clocks.v
sg13g2_slgcp_1.sv
control_rules.sv
early_watch.sv
lane_path.sv
lane_early.sv
