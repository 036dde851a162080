# Block top: release 1.0
include = "signoff/fmc_top.block.toml"
design = "design.json"

[files]
synth = "build/fmc_top/results/1_synth.v"
odb = "build/fmc_top/final.odb"
gds = "build/fmc_top/final.gds"
