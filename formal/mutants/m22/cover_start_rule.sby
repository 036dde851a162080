[options]
mode cover
depth 20

[engines]
smtbmc z3

[script]
read_slang sg13g2_slgcp_1.sv ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_sample_reader.sv ../../gold/fmc_predictor.sv ../../gold/fmc_rice_block.sv ../../gold/fmc_rice_coder.sv ../../gold/fmc_packer.sv ../../gold/fmc_framer.sv ../../gold/fmc_compressor.sv ../../gold/fmc_half_control.sv start_rule.sv --top start_rule
hierarchy -top start_rule
# Keep the compressor's busy flag and free its done flag, so that the
# compressor's datapath drops out
cutpoint w:u_compressor.done
prep -top start_rule

[files]
sg13g2_slgcp_1.sv
start_rule.sv
