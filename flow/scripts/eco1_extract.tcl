# Keep-all ECO: extraction at sign-off's RC corners

source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(OBJECTS_DIR)/eco1_extract.odb
define_process_corner -ext_model_index 0 X
source $::env(FLOW_SCRIPTS)/eco1_procs.tcl
read_extraction
