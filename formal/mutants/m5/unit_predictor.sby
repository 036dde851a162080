[options]
mode prove
depth 12

[engines]
smtbmc z3

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_predictor.sv ../../gate/fmc_predictor.sv miter_predictor.sv --top miter_predictor
prep -top miter_predictor

[files]
miter_predictor.sv
