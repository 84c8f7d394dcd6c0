source /opt/signoff/sdc.tcl

if {![info exists tile_mode]} {
    set tile_mode flow
}

# core clock
set clk_period 1066.667
if {$tile_mode eq "shift"} {
    set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# The flow leaves scan_en free, so that one run repairs the functional and the shift paths together.
if {$tile_mode eq "func"} {
    # scan_en is low outside test
    set_case_analysis 0 [get_ports scan_en]
} elseif {$tile_mode eq "shift"} {
    # scan_en is high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets
# The top takes 60% of the period outside the tile, or 40% on the scan ports in shift mode.
set outside [at_mean_arrival clk]
set port_budget [expr {0.6 * $clk_period}]
set scan_budget $port_budget
if {$tile_mode eq "shift"} {
    set scan_budget [expr {0.4 * $clk_period}]
}

# Hold at the ports assumes the top's registers anywhere within the
# port-register skew limit of the mean arrival: a launching register up to
# 53.3 ps early with a clock-to-output of 21 ps, a capturing register up to
# 53.3 ps late with a hold time of 30 ps (doc/clocking.rst).
set input_hold -32.0
set output_hold -84.0

# broadcast, north edge
set broadcast [get_ports {rst_n bc_valid bc_ctrl[*] bc_const[*]}]
set_input_delay {*}$outside -max $port_budget $broadcast
set_input_delay {*}$outside -min $input_hold $broadcast

# load return, south edge
set load_return [get_ports {ld_valid ld_reg[*] ld_wmask[*] ld_data[*]}]
set_input_delay {*}$outside -max $port_budget $load_return
set_input_delay {*}$outside -min $input_hold $load_return

# export, south edge
set export [get_ports {ex_valid ex_data[*]}]
set_output_delay {*}$outside -max $port_budget $export
set_output_delay {*}$outside -min $output_hold $export

# scan
# scan_en is held in both sign-off modes. In the flow it is free, and since it
# changes only between shift and capture cycles, it is given the whole period.
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_hold [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {scan_out[*]}]

# fanout, flow only
# A register-file select of 38 loads on an x1 gate, passed over by repair at
# global route, ended 0.7% over the slew limit after routing
# (runs/tile-07-clock-slew.rst). The limit makes placement repair split such
# nets.
if {$tile_mode eq "flow"} {
    set_max_fanout 32 [current_design]
}
