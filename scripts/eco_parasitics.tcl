source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
