[options]
mode cover
depth 40
multiclock on

[engines]
smtbmc

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_framer.sv sg13g2_slgcp_1.sv fresh_framer.sv --top fresh_framer
prep -top fresh_framer
formalff -clk2ff w:global_clk %co:+[CLK] w:global_clk %d

[files]
sg13g2_slgcp_1.sv
fresh_framer.sv
