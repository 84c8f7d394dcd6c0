# Extraction of a routed database in a session of its own, for the ECO
# stages. Extracting in the session that edits and writes the database drops
# the router's patch wires from it (runs/top-05-route.rst), so the ECO
# sessions read this SPEF instead.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc

# cut resistances in ohms, the platform's via values, as sign-off extracts
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
