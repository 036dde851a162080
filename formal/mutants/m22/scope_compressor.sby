[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc z3

[script]
read_slang sg13g2_slgcp_1.sv ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_sample_reader.sv ../../gold/fmc_predictor.sv ../../gold/fmc_rice_block.sv ../../gold/fmc_rice_coder.sv ../../gold/fmc_packer.sv ../../gold/fmc_framer.sv ../../gold/fmc_compressor.sv ../../gate/fmc_clock_gate.sv ../../gate/fmc_sample_reader.sv ../../gate/fmc_predictor.sv ../../gate/fmc_rice_block.sv ../../gate/fmc_rice_coder.sv ../../gate/fmc_packer.sv ../../gate/fmc_framer.sv ../../gate/fmc_compressor.sv miter_compressor.sv --top miter_compressor
prep -top miter_compressor
# Free the multipliers of both copies, tied by the miter
cutpoint w:gold.u_predictor.low_product w:gold.u_predictor.high_product w:gate.u_predictor.low_product w:gate.u_predictor.high_product

[files]
sg13g2_slgcp_1.sv
miter_compressor.sv
