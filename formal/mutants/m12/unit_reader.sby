[options]
mode prove

[engines]
abc pdr

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_gate_reader.sv ../../gate/fmc_gate_reader.sv miter_reader.sv --top miter_reader
prep -top miter_reader

[files]
miter_reader.sv
