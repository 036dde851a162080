[options]
mode cover
depth 20

[engines]
smtbmc

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_sample_reader.sv miter_reader.sv --top miter_reader
prep -top miter_reader

[files]
miter_reader.sv
