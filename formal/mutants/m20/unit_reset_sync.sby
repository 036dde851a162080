[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang ../../gold/fmc_reset_sync.sv ../../gate/fmc_reset_sync_late.sv miter_reset_sync.sv --top miter_reset_sync
prep -top miter_reset_sync

[files]
miter_reset_sync.sv
