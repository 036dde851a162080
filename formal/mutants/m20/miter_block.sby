[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_rice_block.sv miter_block.sv --top miter_block
prep -top miter_block

[files]
miter_block.sv
