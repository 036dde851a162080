[options]
mode cover
depth 80


[engines]
smtbmc

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_rice_block.sv fresh_block.sv --top fresh_block
prep -top fresh_block

[files]
fresh_block.sv
