# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# and above at about 20 (wire_rc.tcl).
source $::env(LUNDY_ALU_FLOW)/wire_rc.tcl

# The clock gates go to the SLVT x2 cell before the tree is built, as in the
# tile (runs/tile-06-clock-study.rst). The RTL instantiates
# ICGx1_ASAP7_75t_R, whose enable setup at SS is 43 to 57 ps against 28 to
# 36 ps for ICGx2_ASAP7_75t_SL; the second pass's only setup miss after
# global route was a load-return lane gate's enable, 16.3 ps short on 53.8 ps
# of setup (runs/top-03-route.rst).
set lundy_icg_cell ICGx2_ASAP7_75t_SL
if { [[ord::get_db] findMaster $lundy_icg_cell] == "NULL" } {
  error "cts_wire.tcl: $lundy_icg_cell not in the libraries"
}
set lundy_icg_count 0
foreach cell [get_cells -hierarchical *u_icg] {
  replace_cell $cell $lundy_icg_cell
  incr lundy_icg_count
}
if { $lundy_icg_count == 0 } {
  error "cts_wire.tcl: no clock gate (*u_icg) found"
}
puts "cts_wire.tcl: $lundy_icg_count clock gates now $lundy_icg_cell"
