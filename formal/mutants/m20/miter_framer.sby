[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc z3

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_clock_gate.sv ../../gold/fmc_framer.sv sg13g2_slgcp_1.sv miter_framer.sv --top miter_framer
prep -top miter_framer
formalff -clk2ff w:global_clk %co:+[CLK] w:global_clk %d

[files]
sg13g2_slgcp_1.sv
miter_framer.sv
