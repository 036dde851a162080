[options]
mode prove

[engines]
abc pdr

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_sample_reader.sv ../../gold/fmc_predictor.sv fresh_reader.sv --top fresh_reader
prep -top fresh_reader

[files]
fresh_reader.sv
