[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc z3

[script]
read_slang sg13g2_slgcp_1.sv ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_sample_reader.sv ../../gold/fmc_rice_block.sv ../../gold/fmc_rice_coder.sv ../../gold/fmc_packer.sv ../../gold/fmc_framer.sv ../../gold/fmc_compressor.sv ../../gate/fmc_clock_gate.sv ../../gate/fmc_sample_reader.sv ../../gate/fmc_rice_block.sv ../../gate/fmc_rice_coder.sv ../../gate/fmc_packer.sv ../../gate/fmc_framer.sv ../../gate/fmc_compressor.sv predictor_free.sv miter_back_end.sv --top miter_back_end
prep -top miter_back_end

[files]
sg13g2_slgcp_1.sv
predictor_free.sv
miter_back_end.sv
