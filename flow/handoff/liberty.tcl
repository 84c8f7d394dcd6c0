suppress_message STA 1212
suppress_message ORD 2056

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Every net must take its parasitics from the SPEF.
sta::redirect_string_begin
set failed [catch {read_spef $::env(HANDOFF_SPEF)} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp {\[WARNING } $messages]} {
  error "$::env(HANDOFF_SPEF) read with warnings or errors $error"
}

# The model counts a port's driving cell into every arc, so the views are
# written from the constraints without it.
set file [open $::env(HANDOFF_CONSTRAINTS)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
set design $::env(HANDOFF_DESIGN)
set name ${design}_[string tolower $corner]
set views_sdc $::env(OBJECTS_DIR)/${name}_views.sdc
set file [open $views_sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
source $views_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $name -cell_name $design $::env(HANDOFF_LIB)

# The clock pins' clock-tree arcs. On the top, write_timing_model gave clk
# a max_clock_tree_path below its min_clock_tree_path at FF (468.4 against
# 504.3 ps on the sixth pass, rise), where report_clock_latency with the
# tiles' internal latency reads 504.3 to 587.6 ps on the same database; at
# SS and TT (rise) its figures equal the report's. The arcs are therefore
# written again from that report: min and max latency from the clock port
# to the registers and the tiles' registers, rise -> rise as cell_rise and
# fall -> fall as cell_fall, without the constraints' derates, as
# write_timing_model writes every other arc. A clock pin without both arcs,
# or a report that is not understood, stops the view.
source $::env(LUNDY_ROOT)/tools/clock_latency.tcl
unset_timing_derate
set file [open $::env(HANDOFF_LIB)]
set liberty [read $file]
close $file
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
    error "clock [get_name $clock] has no single port as its source"
  }
  set port [get_full_name [lindex $sources 0]]
  set latency [clock_latency [get_name $clock]]
  set old [liberty_clock_tree $liberty $port]
  lassign [liberty_pin $liberty $port] pin start end
  foreach {kind index} {min_clock_tree_path 0 max_clock_tree_path 1} {
    set rise [format %.5f [lindex [dict get $latency rise] $index]]
    set fall [format %.5f [lindex [dict get $latency fall] $index]]
    regsub [string map [list KIND $kind] $clock_tree_template] $pin "\\1$rise\\3$fall\\5" pin
    utl::info FLW 990 "handoff: $port $kind rise [lindex [dict get $old rise] $index] -> $rise ps, fall [lindex [dict get $old fall] $index] -> $fall ps (report_clock_latency)"
  }
  set liberty "[string range $liberty 0 [expr {$start - 1}]]$pin[string range $liberty $end end]"
}
set file [open $::env(HANDOFF_LIB) w]
puts -nonewline $file $liberty
close $file
