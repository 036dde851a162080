[options]
mode cover
depth 12
multiclock on

[engines]
smtbmc

[script]
read_slang ../../gold/fmc_reset_sync.sv ../../gate/fmc_reset_sync_late.sv window_reset_sync.sv --top window_reset_sync
prep -top window_reset_sync
formalff -clk2ff w:global_clk %co:+[CLK] w:global_clk %d

[files]
window_reset_sync.sv
