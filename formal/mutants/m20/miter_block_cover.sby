[options]
mode cover
depth 80

[engines]
smtbmc

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_rice_block.sv miter_block.sv --top miter_block
prep -top miter_block

[files]
miter_block.sv
