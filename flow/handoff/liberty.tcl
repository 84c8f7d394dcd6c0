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
