[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc z3

[script]
read_slang sg13g2_slgcp_1.sv ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_sample_reader.sv ../../gold/fmc_predictor.sv ../../gold/fmc_rice_block.sv ../../gold/fmc_rice_coder.sv ../../gold/fmc_packer.sv ../../gold/fmc_framer.sv ../../gold/fmc_compressor.sv drain_compressor.sv --top drain_compressor
prep -top drain_compressor
# Free the coded values, which only set code lengths here
cutpoint w:gold.u_coder.mapped_value w:gold.u_coder.mapped_k

[files]
sg13g2_slgcp_1.sv
drain_compressor.sv
