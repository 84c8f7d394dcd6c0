source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set flow_dir [file dirname [file normalize [info script]]]
set mode $::env(LEAKAGE_CHECK_MODE)
set sdc $::env(LEAKAGE_CHECK_SDC)
if {![file isfile $sdc]} {
  utl::error FLW 995 "leakage check: no constraints $sdc for mode $mode"
}

# The kit's ICG loses its rising arc under SE held at 1, so every corner reads
# the copies that flow/icg_liberty.tcl writes, as sign-off does.
foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set ::env(LIB_FILES) $::env($key)
  source $flow_dir/icg_liberty.tcl
  set ::env($key) $::env(LIB_FILES)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_leakage.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return null
  }
  format %.2f [sta::time_sta_ui $seconds]
}

proc measure {} {
  set found {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set failing {}
      foreach end [find_timing_paths -path_delay $side -corner $scene -slack_max 0 \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        lappend failing [get_full_name [$end pin]]
      }
      dict set found $corner $side [dict create \
        wns [sta::worst_slack_scene $scene $side] \
        tns [sta::total_negative_slack_scene_cmd $scene $side] \
        failing [lsort -unique $failing]]
    }
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found cap [sta::max_capacitance_violation_count]
  return $found
}

proc figures {timing} {
  set fields {}
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set name [dict get {max setup min hold} $side]_$corner
      lappend fields "\"${name}_wns\": [ps [dict get $timing $corner $side wns]]"
      lappend fields "\"${name}_tns\": [ps [dict get $timing $corner $side tns]]"
      lappend fields "\"${name}_failing\": [llength [dict get $timing $corner $side failing]]"
    }
  }
  lappend fields "\"slew_violations\": [dict get $timing slew]"
  lappend fields "\"cap_violations\": [dict get $timing cap]"
  return "{[join $fields {, }]}"
}

set recovered [measure]

# The swaps are undone in this session on the same parasitics, so that both
# timings come from one extraction.
set cells {}
foreach cell [get_cells *] {
  dict set cells [[sta::sta_to_db_inst $cell] getName] $cell
}
set undone 0
proc leakage_swap {name from to} {
  global cells undone
  if {![dict exists $cells $name]} {
    utl::error FLW 996 "leakage check: no instance $name"
  }
  set cell [dict get $cells $name]
  if {[get_property $cell ref_name] ne $to} {
    utl::error FLW 996 "leakage check: $name is [get_property $cell ref_name], not $to as recovered"
  }
  if {![replace_cell $cell $from]} {
    utl::error FLW 996 "leakage check: $name was not swapped back to $from"
  }
  incr undone
}
set swaps $::env(RESULTS_DIR)/6_1_leakage_swaps.tcl
if {![file exists $swaps]} {
  utl::error FLW 996 "leakage check: $swaps is missing"
}
source $swaps
set unrecovered [measure]

# verdict
set faults {}
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set check "[dict get {max setup min hold} $side] $corner"
    set before [dict get $unrecovered $corner $side]
    set after [dict get $recovered $corner $side]
    set new {}
    foreach endpoint [dict get $after failing] {
      if {$endpoint ni [dict get $before failing]} {
        lappend new $endpoint
      }
    }
    if {[llength $new]} {
      lappend faults "$check: [llength $new] new failing endpoints, such as [lrange $new 0 4]"
    }
    if {[dict get $after tns] < [dict get $before tns] - 1e-14} {
      lappend faults "$check: TNS [ps [dict get $before tns]] -> [ps [dict get $after tns]] ps"
    }
  }
}
foreach quantity {slew cap} {
  if {[dict get $recovered $quantity] > [dict get $unrecovered $quantity]} {
    lappend faults "$quantity violations [dict get $unrecovered $quantity] -> [dict get $recovered $quantity]"
  }
}

set report $::env(REPORTS_DIR)/6_1_leakage_check_$mode.json
set json [open $report w]
puts $json "{"
puts $json "  \"mode\": \"$mode\","
puts $json "  \"corners\": \[[join [lmap corner $::env(CORNERS) {format {"%s"} $corner}] {, }]\],"
puts $json "  \"swaps_undone\": $undone,"
puts $json "  \"before\": [figures $unrecovered],"
puts $json "  \"after\": [figures $recovered],"
puts $json "  \"faults\": \[[join [lmap fault $faults {format {"%s"} [string map {\\ \\\\ \" \\\"} $fault]}] {, }]\]"
puts $json "}"
close $json

if {[llength $faults]} {
  foreach fault $faults {
    utl::warn FLW 997 "leakage check, mode $mode: $fault"
  }
  utl::error FLW 998 "leakage check, mode $mode: the recovery made timing worse, see $report"
}
utl::info FLW 999 "leakage check, mode $mode: no new violation at [join $::env(CORNERS) {, }] after $undone swaps, see $report"
