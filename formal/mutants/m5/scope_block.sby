[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal core_clock.v
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv sg13g2_slgcp_1.sv ../../gold/fmc_sample_reader.sv ../../gold/fmc_predictor.sv ../../gate/fmc_predictor.sv ../../gold/fmc_rice_block.sv ../../gate/fmc_rice_block.sv block_miter.sv --top block_miter
prep -top block_miter

[files]
core_clock.v
sg13g2_slgcp_1.sv
block_miter.sv
