[options]
mode cover
depth 100
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal core_clock.v
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv sg13g2_slgcp_1.sv ../../gold/fmc_sample_reader.sv ../../gold/fmc_predictor.sv reader_starve.sv -D REACH --top reader_starve
prep -top reader_starve

[files]
core_clock.v
sg13g2_slgcp_1.sv
reader_starve.sv
