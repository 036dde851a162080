# Read a hand-off SDC on the hand-off netlist

source [file join [file dirname [info script]] setup.tcl]
set sdc $::env(HANDOFF_SDC)

# Read the views of the typical corner
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
if {$level eq "fmc_top"} {
  read_lef $sram_lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_lef $out/fmc_group/fmc_group.lef
} else {
  read_lef $sram_lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
}
read_corner_libraries typ
read_verilog $views/$level.v
link_design $level

# Read the constraints
# The caller fails on any warning printed after the marker.
puts "HANDOFF reading [file tail $sdc]"
read_sdc $sdc
puts "HANDOFF read [llength [all_clocks]] clocks"
