# Partition fill and GDS

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route.odb
set_propagated_clock [all_clocks]

# Fill the rows
# Plain fill only, because the kit's decap cells break M1.b beside the
# routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# Write the database, DEF and netlist
set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/final.v
puts "Wrote final.odb, final.def and final.v in $final"

# Stream the GDS
# The layer file names the LEFs relative to the DEF's folder. A DEF read
# from anywhere else loses its vias with only a warning.
set layers $::env(OBJECTS_DIR)/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) \
  --output $layers \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $final \
  --map-files $::env(PLATFORM_DIR)/sg13g2.map
exec klayout -zz \
  -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$final/final.def \
  -rd in_files=[join $::env(GDS_FILES) " "] \
  -rd seal_file= \
  -rd out_file=$final/final.gds \
  -rd tech_file=$layers \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Wrote final.gds in $final"
