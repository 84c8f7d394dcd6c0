# Extraction for the leakage recovery, in a session of its own: extracting in
# the session that writes the database drops the router's patch wires from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_unrecovered.odb 6_1_fill.sdc

# cut resistances in ohms, as sign-off sets them
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_leakage.spef
