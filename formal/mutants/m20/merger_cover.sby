[options]
mode cover
depth 40
multiclock on

[engines]
smtbmc

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_stream_buffer.sv ../../gold/fmc_merger.sv sg13g2_slgcp_1.sv fresh_merger.sv --top fresh_merger
prep -top fresh_merger
formalff -clk2ff w:global_clk %co:+[CLK] w:global_clk %d

[files]
sg13g2_slgcp_1.sv
fresh_merger.sv
