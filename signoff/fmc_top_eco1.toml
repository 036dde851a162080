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
  "u_regfile.keep_all$_DFFE_PN0P_", "u_regfile.staged_keep_all$_DFFE_PN0P_", "_16071_", "_16073_",
  "_16074_", "_16075_", "_16078_", "_16079_", "_16084_", "_16085_", "_16086_", "_23301_",
  "_23304_", "_23305_", "_23306_", "_23307_", "_23308_", "_23311_", "_23312_", "_23314_",
  "_23315_", "_23316_", "_23317_", "_23319_", "_23320_", "_23321_", "_23323_", "_23324_",
  "_23326_", "_23328_", "_23346_", "_23347_", "_23349_", "_23350_", "_23351_", "_23353_",
  "_23355_", "_23356_", "_23358_", "_26588_", "_26589_", "_26590_", "_26592_"
]
reason = "the two keep-all registers are new sinks of the core_clk tree, and the 41 gates of the old next-state logic of the keep mask and of read data bit 0 drive nothing once those registers take their new logic, so the ECO removes them (runs/eco1.rst, runs/release_1_2.rst)"

# The ECO's own targets: its counts on release 1.2's base block (runs/release_1_2.rst)
[[goal]]
figure = "cells_added"
max = 68

[[goal]]
figure = "cells_removed"
max = 41

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 238
