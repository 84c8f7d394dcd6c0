source /opt/signoff/sdc.tcl

if {![info exists alu_mode]} {
    set alu_mode flow
}

# clocks
set clk_period 1066.667
set hclk_period 4000.0
if {$alu_mode eq "shift"} {
    set clk_period 10000.0
    set hclk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# While the tile has a view of one corner only, that view stands in for every
# corner, so the tiles' own arcs take 10% each way (ALU_TILE_VIEWS=one).
if {[info exists ::env(ALU_TILE_VIEWS)] && $::env(ALU_TILE_VIEWS) eq "one"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */lundy_tile]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */lundy_tile]
}

# clock crossings
# clk and hclk are asynchronous and meet only at two-flop synchronizers and
# at held data captured behind them. Each crossing is bounded to one core
# period, so the payload settles long before the synchronized request or
# acknowledge samples it, and has no hold check.
set crossing_bound 1066.667
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The slave trusts an acknowledge only with the sequence bit that came with
# it. The bit changes one core cycle before the acknowledge rises, and under
# reset one cycle after it falls, so both paths to their synchronizers are
# bounded to half a core period. Either change then reaches the hclk domain
# at least half a period ahead of the other, less the skew of two flops that
# are placed together.
proc handshake_flop {pattern} {
    set cells [get_cells -hierarchical $pattern]
    if {[llength $cells] != 1} {
        error "handshake flop $pattern: [llength $cells] found"
    }
    return $cells
}
set handshake_bound [expr {$crossing_bound / 2}]
# acknowledge into its synchronizer, half a core period
set_max_delay $handshake_bound -ignore_clock_latency \
    -from [handshake_flop *acknowledge_core*] -to [handshake_flop *u_acknowledge_sync*capture*]
# sequence bit into its synchronizer, half a core period
set_max_delay $handshake_bound -ignore_clock_latency \
    -from [handshake_flop *taken_sequence_core*] -to [handshake_flop *u_sequence_sync*capture*]

# scan enable
# The flow leaves scan_en free and untimed, so that one run repairs the functional and the shift paths together.
if {$alu_mode eq "func"} {
    # functional mode: scan_en is held low outside test
    set_case_analysis 0 [get_ports scan_en]
} elseif {$alu_mode eq "shift"} {
    # shift mode: scan_en is held high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets
# The interfaces have budgets of their own in func, and every port has 40% of its clock's period otherwise.
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
set issue_budget 480.0
set load_budget 430.0
set export_budget 530.0
set ahb_budget 1600.0
if {$alu_mode eq "shift"} {
    set issue_budget [expr {0.4 * $clk_period}]
    set load_budget [expr {0.4 * $clk_period}]
    set export_budget [expr {0.4 * $clk_period}]
    set ahb_budget [expr {0.4 * $hclk_period}]
}
set core_budget [expr {0.4 * $clk_period}]
set bus_budget [expr {0.4 * $hclk_period}]

# issue, north centre
set issue [get_ports {iss_valid iss_bundle[*] iss_lane_mask[*]}]
set_input_delay {*}$core -max $issue_budget $issue
set_input_delay {*}$core -min 0.0 $issue
set_output_delay {*}$core -max $issue_budget [get_ports iss_ready]
set_output_delay {*}$core -min 0.0 [get_ports iss_ready]

# load return, south
set load_return [get_ports {ld_valid ld_reg[*] ld_wmask[*] ld_lane_mask[*] ld_data[*]}]
set_input_delay {*}$core -max $load_budget $load_return
set_input_delay {*}$core -min 0.0 $load_return
set_output_delay {*}$core -max $load_budget [get_ports ld_ready]
set_output_delay {*}$core -min 0.0 [get_ports ld_ready]

# export, south
set_input_delay {*}$core -max $export_budget [get_ports ex_credit]
set_input_delay {*}$core -min 0.0 [get_ports ex_credit]
set export [get_ports {ex_valid ex_data[*]}]
set_output_delay {*}$core -max $export_budget $export
set_output_delay {*}$core -min 0.0 $export

# ahb-lite slave, west
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$bus -max $ahb_budget $ahb_inputs
set_input_delay {*}$bus -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$bus -max $ahb_budget $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# scan, south: the tiles' chains and the top's clk chains, then its hclk chain
set scan_inputs {}
set scan_outputs {}
for {set bit 0} {$bit < 87} {incr bit} {
    lappend scan_inputs "scan_in\[$bit\]"
    lappend scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core -max $core_budget [get_ports $scan_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $scan_inputs]
set_output_delay {*}$core -max $core_budget [get_ports $scan_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $scan_outputs]
set_input_delay {*}$bus -max $bus_budget [get_ports {scan_in[87]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[87]}]
set_output_delay {*}$bus -max $bus_budget [get_ports {scan_out[87]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[87]}]
if {$alu_mode ne "flow"} {
    set_input_delay {*}$core -max $core_budget [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# core reset
# rst_n is asynchronous and enters through the two-flop reset synchronizer.
# It is bounded to one core period and has no hold check, because the first
# stage resolves any arrival.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
