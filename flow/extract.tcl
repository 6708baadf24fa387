# Parasitics of a routed database, written beside it for the repair on that database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/[file rootname $::env(EXTRACT_ODB)].spef
