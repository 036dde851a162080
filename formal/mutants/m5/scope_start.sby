[options]
mode prove

[engines]
abc pdr

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_half_control.sv start_idle.sv --top start_idle
prep -top start_idle

[files]
start_idle.sv
