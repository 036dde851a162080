[options]
mode prove
depth 10
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal core_clock.v
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv sg13g2_slgcp_1.sv ../../gold/fmc_sample_reader.sv ../../gold/fmc_predictor.sv ../../gold/fmc_rice_block.sv ../../gold/fmc_rice_coder.sv ../../gold/fmc_packer.sv ../../gold/fmc_framer.sv ../../gold/fmc_compressor.sv ../../gate/fmc_clock_gate.sv ../../gate/fmc_sample_reader.sv ../../gate/fmc_predictor.sv ../../gate/fmc_rice_block.sv ../../gate/fmc_rice_coder.sv ../../gate/fmc_packer.sv ../../gate/fmc_framer.sv ../../gate/fmc_compressor.sv comp_miter.sv --top comp_miter
prep -top comp_miter
flatten
cutpoint w:u_gold.residual w:u_gate.residual
opt_clean

[files]
core_clock.v
sg13g2_slgcp_1.sv
comp_miter.sv
