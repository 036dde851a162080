[options]
mode prove

[engines]
abc pdr

[script]
read_slang ../../gold/fmc_tx_sequencer.sv ../../gold/fmc_deskew.sv deskew_guard.sv --top deskew_guard
prep -top deskew_guard

[files]
deskew_guard.sv
