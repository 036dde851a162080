[options]
mode prove
depth 240
multiclock on
vcd off

[engines]
smtbmc yices

[script]
read_verilog -formal replay_script.v
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_sync.sv ../../gold/fmc_reset_sync.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_lane_buffer.sv ../../gold/fmc_gate_reader.sv ../../gate/fmc_gate_reader.sv ../../gold/fmc_regfile.sv ../../gold/fmc_tx_sequencer.sv ../../gold/fmc_deskew.sv sg13g2_slgcp_1.sv lane_path.sv block_control.sv replay_block.sv --top replay_block
prep -top replay_block

[files]
replay_script.v
sg13g2_slgcp_1.sv
lane_path.sv
block_control.sv
replay_block.sv
