suppress_message STA 1212
suppress_message ORD 2056

# All three corners are loaded, so that the reference register of each port
# budget is the one nearest the mean arrival at every corner.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  foreach library [concat $::env($libraries) $::env(HANDOFF_MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)

# Every net must take its parasitics from the SPEF.
foreach corner $corners {
  sta::redirect_string_begin
  set failed [catch {read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed || [regexp {\[WARNING } $messages]} {
    error "$::env(HANDOFF_SPEF_$corner) read with warnings or errors $error"
  }
}

set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# worst slacks, for the read-back to match
set lines {}
foreach corner $corners {
  foreach min_max {max min} {
    lappend lines [format "%s %s %.4f" $corner $min_max [sta::worst_slack -$min_max -corner $corner]]
  }
}
set file [open $::env(HANDOFF_SLACKS) w]
puts $file [join $lines \n]
close $file
