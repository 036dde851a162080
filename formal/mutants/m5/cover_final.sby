[options]
mode cover
depth 92
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal core_clock.v
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv sg13g2_slgcp_1.sv ../../gold/fmc_sample_reader.sv ../../gold/fmc_predictor.sv ../../gold/fmc_rice_block.sv ../../gold/fmc_rice_coder.sv ../../gold/fmc_packer.sv ../../gold/fmc_framer.sv ../../gold/fmc_compressor.sv final_frame.sv -D REACH --top final_frame
prep -top final_frame

[files]
core_clock.v
sg13g2_slgcp_1.sv
final_frame.sv
