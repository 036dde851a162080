# Keep-all ECO: routing settings and procedures of the block's own ECO stage

# Set the routing layers as the route stage did
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15


# Take the procedures of the block's ECO stage
# The ECO then extracts, reports and repairs as that stage's later rounds do.
# top_eco.tcl is read for its proc definitions only, since its body runs
# the stage.
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set channel [open $::env(FLOW_SCRIPTS)/top_eco.tcl]
set command ""
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^proc } $command]} {
      eval $command
    }
    set command ""
  }
}
close $channel
foreach name {read_extraction eco_figures eco_clean upsize_violators repair_shift_hold cell_states changed_cells} {
  if {[info procs $name] eq ""} {
    error "ECO: the block's ECO stage has no procedure $name"
  }
}

# Extract the wires in a session of its own
# Extraction in the routing session leaves non-orthogonal segments behind
# that stop the next detailed route (DRT-1010), so the database is written,
# extracted elsewhere at sign-off's RC corners, and the SPEF copies are read.
proc read_wires {} {
  set database $::env(OBJECTS_DIR)/eco1_extract.odb
  write_db $database
  exec openroad -exit -no_init -threads 4 -log $::env(LOG_DIR)/eco1_extract.log \
    $::env(FLOW_SCRIPTS)/eco1_extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$corner.spef
  }
  file delete $database
}
