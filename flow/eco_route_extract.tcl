source $::env(SCRIPTS_DIR)/load.tcl
set sdc [expr {[env_var_exists_and_non_empty ECO_ROUTE_SDC] ? $::env(ECO_ROUTE_SDC) : "5_1_grt.sdc"}]
load_design $::env(ECO_ROUTE_DB) $sdc
set stem [file rootname [file tail $::env(ECO_ROUTE_DB)]]

# router checker
# It runs ahead of the extraction, which drops the router's patch wires from
# the wires in memory (runs/top-05-route.rst). This session never writes the
# database.
set start [clock seconds]
set markers_file $::env(REPORTS_DIR)/${stem}_markers.rpt
file delete $markers_file
drt::check_drc -output_file $markers_file
if {![file exists $markers_file]} {
  utl::error FLW 870 "eco route: the router's checker wrote no $markers_file"
}
set stream [open $markers_file]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
utl::info FLW 871 "eco route: $markers markers on $stem by the router's checker ([expr {[clock seconds] - $start}] s), in $markers_file"

# extraction
# cut resistances in ohms, as sign-off sets them
set start [clock seconds]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef
utl::info FLW 872 "eco route: $stem.spef written ([expr {[clock seconds] - $start}] s)"
