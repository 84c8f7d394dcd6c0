source $::env(LUNDY_ALU_FLOW)/report.tcl
source $::env(LUNDY_ALU_FLOW)/wire_rc.tcl

# The clock tree was balanced on placement estimates, whose arrivals at the
# registers and tile pins are off by 32 ps (one standard deviation) from the
# routed tree's; global routes with the fitted layer values are off by 19 ps
# (runs/top-06-wire-fit.rst). The tree is balanced again on a first global
# route before timing is repaired; the flow then routes again from scratch.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
alu_stage_report 5_0_grt_tree

# the detailed placer must be set up before buffers are inserted
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
detailed_placement
set ::alu_parasitics global_routing
source $::env(LUNDY_ALU_FLOW)/cts_boundary.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
alu_boundary_report $::env(REPORTS_DIR)/5_0_grt_boundary.rpt $groups \
    [dict create slow $tile_insertion fast $tile_insertion_fast]
alu_stage_report 5_0_grt_balanced

# Hold is repaired on global routes with the margin that the fit leaves
# between neighbouring registers.
set ::env(HOLD_SLACK_MARGIN) $::env(ALU_GRT_HOLD_MARGIN)
