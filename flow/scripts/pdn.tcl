# Partition power grid

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 2_3_pins.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Metal1 rails feed TopMetal1 straps through via stacks. The TopMetal1
# straps are the partition's supply pins, which the top joins from
# TopMetal2. Metal5 straps in the logic column would sit in the way of
# those stacks, so Metal5 carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
# The stock grid never reaches an SRAM, whose supply pins run upright on
# Metal4. Metal5 stripes cross every one of them and join TopMetal1 above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check both nets
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_pdn.odb
