[options]
mode prove
depth 3

[engines]
smtbmc z3

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_reset_sync.sv ../../gold/fmc_clock_mux.sv ../../gold/fmc_sram_1024x32.sv ../../gold/fmc_gate_reader.sv ../../gold/fmc_accumulator.sv ../../gold/fmc_half_control.sv ../../gold/fmc_rice_block.sv ../../gold/fmc_rice_coder.sv ../../gold/fmc_packer.sv ../../gold/fmc_compressor.sv ../../gold/fmc_group.sv sg13g2_mux2_2.sv sram_free.sv lane_buffer_cut.sv clock_gate_open.sv reader_cut.sv predictor_cut.sv framer_cut.sv fresh_sram.sv --top fresh_sram
prep -top fresh_sram

[files]
sg13g2_mux2_2.sv
sram_free.sv
lane_buffer_cut.sv
clock_gate_open.sv
reader_cut.sv
predictor_cut.sv
framer_cut.sv
fresh_sram.sv
