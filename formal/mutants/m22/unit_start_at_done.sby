[options]
mode bmc
depth 200
multiclock on

[engines]
abc bmc3

[script]
read_slang sg13g2_slgcp_1.sv ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_sample_reader.sv ../../gold/fmc_predictor.sv ../../gold/fmc_rice_block.sv ../../gold/fmc_rice_coder.sv ../../gold/fmc_packer.sv ../../gold/fmc_framer.sv ../../gold/fmc_compressor.sv drain_start_at_done.sv --top drain_start_at_done
prep -top drain_start_at_done
# Power up every register and array at zero, so that one run is checked
memory_map
opt_clean
setundef -zero -init

[files]
sg13g2_slgcp_1.sv
drain_start_at_done.sv
