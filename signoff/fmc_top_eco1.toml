# Block top: release 1.1, the keep-all ECO on release 1.0's routed block
include = "signoff/fmc_top.block.toml"
design = "designs/fmc_top_eco1.json"

[files]
synth = "build/fmc_top_eco1/results/1_synth.v"
odb = "build/fmc_top_eco1/final.odb"
gds = "build/fmc_top_eco1/final.gds"

# Release 1.0's routed block is the start
# The ECO adds the keep-all registers and their logic, removes the logic
# that no longer drives anything, and routes only the nets that changed.
[frozen]
start = "build/fmc_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regfile.keep_all$_DFFE_PN0P_", "u_regfile.staged_keep_all$_DFFE_PN0P_", "_16102_", "_16105_",
  "_16107_", "_16108_", "_16112_", "_16113_", "_16116_", "_16117_", "_16118_", "_16119_",
  "_16120_", "_23412_", "_23413_", "_23414_", "_23416_", "_23417_", "_23419_", "_23422_",
  "_23423_", "_23424_", "_23425_", "_23426_", "_23428_", "_23429_", "_23430_", "_23431_",
  "_23432_", "_23433_", "_23434_", "_23435_", "_23437_", "_23455_", "_23456_", "_23458_",
  "_23460_", "_23462_", "_23463_", "_23464_", "_23465_", "_23466_", "_23468_", "_26702_",
  "_26703_", "_26705_", "place8960"
]
reason = "the two keep-all registers are new sinks of the core_clk tree, and the 44 gates and one buffer of the old next-state logic of the keep mask and of read data bit 0 drive nothing once those registers take their new logic, so the ECO removes them (runs/eco1.rst)"

# The ECO's own targets, derived in runs/eco1.rst
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 45

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 248
