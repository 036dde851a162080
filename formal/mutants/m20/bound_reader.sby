[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_sample_reader.sv bound_reader.sv --top bound_reader
prep -top bound_reader

[files]
bound_reader.sv
