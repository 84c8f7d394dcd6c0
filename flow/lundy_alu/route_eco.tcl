# ECO inside the routing session
#
# A routed database read back from disk made the detailed router route every
# net again (runs/top-08-route.rst), so the delay cells, resized cells and
# the threshold-voltage swaps that setup, hold and slew need after routing
# go in here, while the router still holds its own state. The decisions are
# made on the extracted route: the extraction and the post-route ECO's swap
# scripts run in sessions of their own on the route written here, because
# extracting in this session would drop the router's patch wires.
set results $::env(RESULTS_DIR)
set logs $::env(LOG_DIR)
write_db $results/5_2_route_drt.odb

proc route_eco_run {script stem} {
  set log $::env(LOG_DIR)/$stem.log
  utl::info FLW 850 "route eco: $script, log in $log"
  if {[catch {exec {*}$::env(OPENROAD_CMD) -no_splash $script >& $log} message]} {
    utl::error FLW 851 "route eco: $script failed ($message), see $log"
  }
}

# extraction and the swap decisions
set ::env(ECO_DB) 5_2_route_drt.odb
set ::env(ECO_SPEF) 5_2_route_drt.spef
route_eco_run $::env(LUNDY_ALU_FLOW)/eco_extract.tcl 5_2_route_eco_extract
route_eco_run $::env(LUNDY_ALU_FLOW)/eco_clock.tcl 5_2_route_eco_clock
route_eco_run $::env(LUNDY_ALU_FLOW)/eco.tcl 5_2_route_eco_swaps

# the swaps, as flow/lundy_alu/eco_apply.tcl applies them
set ::route_eco_swaps 0
proc eco_swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    utl::error FLW 852 "route eco: no instance $name or no master $master"
  }
  if {[[$inst getMaster] getName] eq $master} {
    return
  }
  if {![replace_cell [get_cells $name] $master]} {
    utl::error FLW 852 "route eco: $name was not swapped to $master"
  }
  incr ::route_eco_swaps
}
foreach swaps {5_2_eco_clock_swaps.tcl 5_2_eco_swaps.tcl} {
  file copy -force $results/$swaps $results/[file rootname $swaps]_route.tcl
  source $results/$swaps
}
utl::info FLW 853 "route eco: $::route_eco_swaps threshold-voltage swaps applied"

# delay cells, resizing and the incremental route
set ::env(ECO_ROUTE_STEP) session
set ::env(ECO_ROUTE_INPUT) 5_2_route_drt.odb
set ::env(ECO_ROUTE_OUTPUT) 5_2_route_eco.odb
uplevel #0 [list source $::env(LUNDY_ROOT)/flow/eco_route.tcl]

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $results/5_2_route_eco_failed.odb
  utl::error FLW 854 "route eco: $violations router violations after the ECO route, database in 5_2_route_eco_failed.odb"
}
file copy -force $results/5_2_route_drt.odb $results/5_2_route_first.odb
