source $::env(LUNDY_ROOT)/flow/scan.tcl

# The pins are fixed in the floorplan, so the stock step skips this placement.
# The chains are stitched on a placement without timing, and the timing-driven
# placement that follows sees them.
if {[all_pins_placed]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# seven chains of clk flops from the south centre, one of hclk flops; none
# ends on a synchronizer's first stage, whose output may be metastable. Each
# ends on an ungated register with a synchronous reset (a lane valid register
# of the broadcast or load return for clk, the AHB slave's wait or
# hold-pending flag for hclk), so that scan_out is known after reset in
# functional mode, as the tile's chains are.
set core_in {}
set core_out {}
for {set bit 80} {$bit < 80 + $::env(ALU_SCAN_CORE_CHAINS)} {incr bit} {
    lappend core_in "scan_in\[$bit\]"
    lappend core_out "scan_out\[$bit\]"
}
scan_stitch -clock clk -scan_in $core_in -scan_out $core_out -scan_enable scan_en \
    -max_length $::env(ALU_SCAN_MAX_LENGTH) -start south -not_last $::env(ALU_SCAN_FIRST_STAGE) \
    -last {*/decode_valid*_SDFF_PN0_ */bc_valid*_SDFF_PN0_ */tile_ld_valid*_SDFF_PN0_} \
    -buffer $::env(ALU_SCAN_BUFFER) -report $::env(REPORTS_DIR)/3_scan_chains_clk.rpt
scan_stitch -clock hclk -scan_in {scan_in[87]} -scan_out {scan_out[87]} -scan_enable scan_en \
    -max_length $::env(ALU_SCAN_MAX_LENGTH) -start north -not_last $::env(ALU_SCAN_FIRST_STAGE) \
    -last {*u_ahb_slave/waiting$_SDFF_PN0_ *u_ahb_slave/hold_pending$_SDFF_PN0_} \
    -buffer $::env(ALU_SCAN_BUFFER) -report $::env(REPORTS_DIR)/3_scan_chains_hclk.rpt

set open [scan_unstitched]
if {[llength $open]} {
    error "scan: [llength $open] scan flops left out of the chains, for example [lrange $open 0 4]"
}
