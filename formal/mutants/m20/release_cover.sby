[options]
mode cover
depth 20
multiclock on

[engines]
smtbmc

[script]
read_slang ../../gold/fmc_reset_sync.sv release_reset_sync.sv --top release_reset_sync
prep -top release_reset_sync
formalff -clk2ff w:global_clk %co:+[CLK] w:global_clk %d

[files]
release_reset_sync.sv
