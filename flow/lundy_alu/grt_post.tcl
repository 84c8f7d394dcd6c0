source $::env(LUNDY_ALU_FLOW)/report.tcl

# Vt recovery once timing is repaired, with margin left for routing
source $::env(LUNDY_ROOT)/flow/vt_recover.tcl
vt_recover::run

# Slew, again after the incremental route. The flow's one repair after global
# routing buffers the long broadcast and constant-store nets, and the
# incremental route that follows leaves some of them over the limit again (39
# pins up to 380 ps in the second pass, runs/top-03-route.rst). Repair runs
# again on the new routes, at most twice, with setup and hold repaired after
# it in the same incremental route.
for {set pass 2} {$pass <= 4} {incr pass} {
    set over [sta::max_slew_violation_count]
    utl::info FLW 925 "slew repair pass $pass: $over pins over the limit after the incremental route"
    if {$over == 0 || $pass == 4} {
        break
    }
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN)
    repair_timing_helper
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_$pass.rpt
    estimate_parasitics -global_routing
}

alu_stage_report 5_1_grt

# Detailed routing starts only when timing is nearly met.
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < $::env(ALU_ROUTE_MIN_SETUP) || $hold < $::env(ALU_ROUTE_MIN_HOLD)} {
    write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
    utl::error FLW 924 [format "after global route setup %.1f ps, hold %.1f ps: not routed in detail (limits %s and %s ps)" \
        $setup $hold $::env(ALU_ROUTE_MIN_SETUP) $::env(ALU_ROUTE_MIN_HOLD)]
}
