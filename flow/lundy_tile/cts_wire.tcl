set_wire_rc -clock -layer M5

# The clock gates go to the SLVT x2 cell before the tree is built, so that
# latency balancing sees their real delay. Synthesis maps them to
# ICGx1_ASAP7_75t_R (ICG* is barred from resizing), which at 38 to 44 ps is
# the slowest stage on the gated paths. The swap took about 20 ps off the
# mean and latest insertion delay and kept the skew under 30 ps in the
# clock-tree study (runs/tile-06-clock-study.rst, trial t1).
set lundy_icg_cell ICGx2_ASAP7_75t_SL
set lundy_icg_master [[ord::get_db] findMaster $lundy_icg_cell]
if { $lundy_icg_master == "NULL" } {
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
