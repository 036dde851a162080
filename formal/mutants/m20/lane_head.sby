[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_sync.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_lane_buffer.sv sg13g2_slgcp_1.sv lane_head.sv --top lane_head
prep -top lane_head

[files]
sg13g2_slgcp_1.sv
lane_head.sv
