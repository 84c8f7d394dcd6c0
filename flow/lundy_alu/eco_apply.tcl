# Applies the swaps of flow/lundy_alu/eco_clock.tcl and eco.tcl to the detailed router's
# database and writes 5_2_route.odb for the final stage. This session never
# extracts, so the router's patches stay in the wires. A cell that was
# undone in the ECO is listed with its original master and costs nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set eco_applied 0
set eco_same 0
proc eco_swap {name master} {
  global eco_applied eco_same
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "eco apply: no instance $name"
  }
  if {[[$inst getMaster] getName] eq $master} {
    incr eco_same
    return
  }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} {
    utl::error FLW 970 "eco apply: no master $master"
  }
  set old [$inst getMaster]
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    utl::error FLW 970 "eco apply: $master does not share the footprint of [$old getName] ($name)"
  }
  if {![$inst swapMaster $new]} {
    utl::error FLW 970 "eco apply: $name was not swapped to $master"
  }
  incr eco_applied
}

foreach swaps [list $::env(RESULTS_DIR)/5_2_eco_clock_swaps.tcl $::env(RESULTS_DIR)/5_2_eco_swaps.tcl] {
  if {![file exists $swaps]} {
    utl::error FLW 971 "eco apply: $swaps is missing; run flow/lundy_alu/eco_clock.tcl and eco.tcl first"
  }
  source $swaps
}
utl::info FLW 972 "eco apply: $eco_applied cells swapped, $eco_same already as listed"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
