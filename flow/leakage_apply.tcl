# Applies the swaps of flow/leakage.tcl to the filled database in a session
# that never extracts, so the router's patches stay in the wires, and writes
# the recovered database over 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_unrecovered.odb 6_1_fill.sdc

set applied 0
proc leakage_swap {name from to} {
  global applied
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "leakage apply: no instance $name"
  }
  set old [$inst getMaster]
  if {[$old getName] ne $from} {
    utl::error FLW 990 "leakage apply: $name is [$old getName], the swaps were found on $from"
  }
  set new [[ord::get_db] findMaster $to]
  if {$new eq "NULL"} {
    utl::error FLW 990 "leakage apply: no master $to"
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    utl::error FLW 990 "leakage apply: $to does not share the footprint of $from ($name)"
  }
  if {![$inst swapMaster $new]} {
    utl::error FLW 990 "leakage apply: $name was not swapped to $to"
  }
  incr applied
}

set swaps $::env(RESULTS_DIR)/6_1_leakage_swaps.tcl
if {![file exists $swaps]} {
  utl::error FLW 991 "leakage apply: $swaps is missing, run flow/leakage.tcl first"
}
source $swaps
utl::info FLW 992 "leakage apply: $applied cells swapped"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
