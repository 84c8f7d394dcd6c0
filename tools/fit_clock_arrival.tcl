# Compares the clock arrival at every register clock pin and tile clk pin of
# a routed top, estimated from placement (clock on M5) and from global routes
# (the platform's layer values scaled by the factors listed in FIT_FACTORS),
# with the arrival on the extracted SPEF. Prints one line per estimate: the
# mean, rms and spread of the error at SS and the error at each tile pin.
# Run through the ORFS Makefile of the top (RUN_SCRIPT), with TP_ODB, TP_SDC,
# TP_SPEF and FIT_FACTORS (pairs of resistance and capacitance factors).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TP_ODB) $::env(TP_SDC)
set_propagated_clock [all_clocks]
source $::env(LUNDY_ALU_FLOW)/report.tcl
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_name [get_lib_cells -of_objects $cell]]]} continue
  lappend sinks $pin
}
foreach l {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { lappend sinks [get_pins u_tile_$l/clk] }
proc arr {} {
  global sinks
  sta::worst_slack_cmd max
  set r {}
  foreach pin $sinks {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $at clk]} { lappend r [sta::time_sta_ui [dict get $at clk slow]] [sta::time_sta_ui [dict get $at clk fast]] } else { lappend r "" "" }
  }
  return $r
}
proc cmp {label est ext} {
  global sinks
  set n 0; set s 0; set ss 0; set mn 1e9; set mx -1e9
  set tl ""
  set i 0
  foreach pin $sinks {
    set e [lindex $est [expr {2*$i}]]; set x [lindex $ext [expr {2*$i}]]
    incr i
    if {$e eq "" || $x eq ""} continue
    set d [expr {$e-$x}]
    incr n; set s [expr {$s+$d}]; set ss [expr {$ss+$d*$d}]
    if {$d<$mn} {set mn $d}; if {$d>$mx} {set mx $d}
    if {[string match u_tile* [get_full_name $pin]]} { append tl [format " %+.0f" $d] }
  }
  set m [expr {$s/$n}]
  puts [format "E2E %-26s n %d mean %+6.1f rms %5.1f min %+6.1f max %+6.1f sd %5.1f | tiles%s" $label $n $m [expr {sqrt($ss/$n)}] $mn $mx [expr {sqrt(max(0,$ss/$n-$m*$m))}] $tl]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set m5 [arr]
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route
set base {}
set f [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $f] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} { dict set base $layer [list $r $c] }
}
close $f
set grt {}
foreach {kr kc} $::env(FIT_FACTORS) {
  dict for {layer rc} $base { lassign $rc r c; set_layer_rc -layer $layer -resistance [expr {$r*$kr}] -capacitance [expr {$c*$kc}] }
  estimate_parasitics -global_routing
  dict set grt "$kr $kc" [arr]
}
foreach c {slow fast} { read_spef -corner $c $::env(TP_SPEF) }
set ext [arr]
cmp "placement M5" $m5 $ext
dict for {k v} $grt { cmp "grt x[join $k { x}]" $v $ext }
