# Extraction drops the router's patches from the wires in memory, so this
# session writes no database. It writes the swaps for flow/leakage_apply.tcl
# and a summary for tools/vt_report.py.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_unrecovered.odb 6_1_fill.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_leakage.spef
}
set_propagated_clock [all_clocks]

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/vt_recover.tcl

namespace eval leakage {

proc ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return null
  }
  format %.2f [sta::time_sta_ui $seconds]
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc timing {} {
  set fields {}
  foreach scene {slow fast} {
    foreach side {max min} {
      set name [dict get {max setup min hold} $side]_$scene
      lappend fields "[quote ${name}_wns]: [ps [sta::worst_slack_scene [sta::find_scene $scene] $side]]"
      lappend fields "[quote ${name}_tns]: [ps [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]"
    }
  }
  lappend fields "\"slew_violations\": [sta::max_slew_violation_count]"
  lappend fields "\"cap_violations\": [sta::max_capacitance_violation_count]"
  return "{[join $fields {, }]}"
}

proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# A tile's Liberty views are modelled on the paths between its ports and its
# registers. Cells on those paths, the fanin of the side inputs of their logic
# (the timer keeps the worst slew of all inputs at an output) and every load on
# the nets of all of these stay as they are, so the views are unchanged. Only
# the nets of the pins on these paths count: scan_en and rst_n reach most
# registers, and the loads of their other pins would be most of the tile.
proc interface_cells {} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set pins {}
  set inputs [all_inputs -no_clocks]
  if {[llength $inputs]} {
    set entry [get_fanout -from $inputs -flat]
    set side {}
    foreach pin $entry {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![dict exists $registers [get_full_name $cell]]} {
        lappend side {*}[get_pins -of_objects $cell -filter "direction == input"]
      }
    }
    set pins [concat $entry [get_fanin -to [lsort -unique $side] -flat]]
  }
  if {[llength [all_outputs]]} {
    set pins [concat $pins [get_fanin -to [all_outputs] -flat]]
  }
  set kept {}
  foreach pin $pins {
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
      dict set kept [get_full_name $cell] $cell
    }
  }
  return [dict values $kept]
}

# the SLVT cells on the data path of a path end, the launching register included
proc slvt_on {end} {
  set found {}
  foreach pin [[$end path] pins] {
    if {![$pin is_driver] || [sta::is_clock $pin] || [$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem] && [get_lib_cells -quiet */${stem}R] ne ""} {
      dict set found [get_full_name $cell] [list $cell $master ${stem}R]
    }
  }
  return [dict values $found]
}

proc setup_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -corner [sta::find_scene slow] -endpoint_path_count 1]
  if {![llength $ends]} {
    utl::error FLW 985 "leakage recovery: no setup path to [get_full_name $pin]"
  }
  return [[lindex $ends 0] slack]
}

# The endpoints of least SS slack whose worst path still runs through SLVT
# cells, with the slack those cells would leave as RVT. The cells are swapped,
# timed and swapped back, and the extracted parasitics stay on the nets.
proc slvt_paths {count} {
  set found {}
  foreach end [find_timing_paths -path_delay max -corner [sta::find_scene slow] \
                 -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set cells [slvt_on $end]
    if {[llength $cells]} {
      lappend found [list [$end pin] [$end slack] $cells]
    }
    if {[llength $found] >= $count} {
      break
    }
  }
  set rows {}
  foreach entry $found {
    lassign $entry pin slack cells
    foreach cell $cells {
      replace_cell [lindex $cell 0] [lindex $cell 2]
    }
    set as_rvt [setup_slack $pin]
    foreach cell $cells {
      replace_cell [lindex $cell 0] [lindex $cell 1]
    }
    set restored [setup_slack $pin]
    set endpoint [get_full_name $pin]
    if {abs($restored - $slack) > 1e-15} {
      utl::error FLW 986 "leakage recovery: $endpoint reads [ps $restored] ps after the cells were swapped back, [ps $slack] ps before"
    }
    set names [lmap cell $cells {quote [get_full_name [lindex $cell 0]]}]
    set slvt_masters [lmap cell $cells {quote [lindex $cell 1]}]
    lappend rows "{\"endpoint\": [quote $endpoint], \"slack_ss\": [ps $slack], \"slack_ss_rvt\": [ps $as_rvt],\
      \"cells\": \[[join $names {, }]\], \"masters\": \[[join $slvt_masters {, }]\]}"
  }
  return $rows
}

}

# Settings
# The extraction sets the cut resistances as sign-off does. Before they were
# set, the top's ECO read one path 7 to 8 ps better than sign-off
# (runs/top-07-route.rst), so setup keeps 10 ps. A higher Vt only delays the
# data, so hold can but gain, and it keeps the flow's own hold margin. The
# parasitics here are extracted, so the slew screen needs 10% rather than the
# 30% that covered the global-route estimate of the tile.
set design [[ord::get_db_block] getName]
set ::env(VT_SETUP_MARGIN) 10
set ::env(VT_HOLD_MARGIN) [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set ::env(SLEW_MARGIN) 10
set keep_interface [expr {[info exists ::env(LEAKAGE_KEEP_INTERFACE)] && $::env(LEAKAGE_KEEP_INTERFACE)}]

# A batch costs a ranking of every cell and at least one timing check, about
# 20 s on the tile, where 24 and 10 checks took 8.5 minutes. The first run
# takes cells to RVT, the second the SLVT cells left to LVT, each with its
# own allowance of checks.
set rvt_checks [expr {[info exists ::env(LEAKAGE_RVT_CHECKS)] ? $::env(LEAKAGE_RVT_CHECKS) : 24}]
set lvt_checks [expr {[info exists ::env(LEAKAGE_LVT_CHECKS)] ? $::env(LEAKAGE_LVT_CHECKS) : 10}]

set start [clock seconds]
set before [leakage::timing]
set original [leakage::masters]

# interface
set fixed {}
if {$keep_interface} {
  foreach cell [leakage::interface_cells] {
    if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      lappend fixed $cell
    }
  }
  if {![llength $fixed]} {
    utl::error FLW 980 "leakage recovery: LEAKAGE_KEEP_INTERFACE is set, but no cell of $design lies on a port path"
  }
  set_dont_touch $fixed
  utl::info FLW 981 "leakage recovery: [llength $fixed] cells on the port paths and their nets left as they are"
}

# to RVT, then SLVT to LVT
set ::env(VT_TARGET_RVT_PCT) 100
set ::env(VT_TARGET_SLVT_PCT) 100
set ::env(VT_MAX_CHECKS) $rvt_checks
vt_recover::run extracted
set ::env(VT_TARGET_RVT_PCT) 0
set ::env(VT_TARGET_SLVT_PCT) 0
set ::env(VT_MAX_CHECKS) $lvt_checks
vt_recover::run extracted

if {[llength $fixed]} {
  unset_dont_touch $fixed
}
set after [leakage::timing]
set recovered [clock seconds]

# swaps
set swaps_file $::env(RESULTS_DIR)/6_1_leakage_swaps.tcl
set swaps [open $swaps_file w]
puts $swaps "# written by flow/leakage.tcl: cell, master before and after the leakage recovery"
set changed 0
dict for {name master} [leakage::masters] {
  if {![dict exists $original $name]} {
    utl::error FLW 982 "leakage recovery: $name was not in the filled database"
  }
  if {[dict get $original $name] ne $master} {
    puts $swaps [list leakage_swap $name [dict get $original $name] $master]
    incr changed
  }
}
close $swaps
utl::info FLW 983 "leakage recovery: $changed cells with a new master written to $swaps_file"

# SLVT paths
set paths [leakage::slvt_paths 20]

# summary
set root [file dirname $flow_dir]
set commit [exec git -C $root rev-parse HEAD]
set dirty [expr {[exec git -C $root status --porcelain -- flow tools constraints] ne ""}]
set json [open $::env(REPORTS_DIR)/6_1_leakage.json w]
puts $json "{"
puts $json "  \"design\": [leakage::quote $design],"
puts $json "  \"commit\": [leakage::quote $commit],"
puts $json "  \"uncommitted_changes\": [expr {$dirty ? "true" : "false"}],"
puts $json "  \"results\": [leakage::quote $::env(RESULTS_DIR)],"
puts $json "  \"finished\": [leakage::quote [clock format $recovered -format {%Y-%m-%d %H:%M UTC} -gmt 1]],"
puts $json "  \"recovery_seconds\": [expr {$recovered - $start}],"
puts $json "  \"setup_margin_ps\": $::env(VT_SETUP_MARGIN),"
puts $json "  \"hold_margin_ps\": $::env(VT_HOLD_MARGIN),"
puts $json "  \"checks\": \[$rvt_checks, $lvt_checks\],"
puts $json "  \"interface_cells_kept\": [llength $fixed],"
puts $json "  \"swaps\": $changed,"
puts $json "  \"before\": $before,"
puts $json "  \"after\": $after,"
puts $json "  \"slvt_paths\": \[\n    [join $paths ",\n    "]\n  \]"
puts $json "}"
close $json
utl::info FLW 984 "leakage recovery: summary in $::env(REPORTS_DIR)/6_1_leakage.json"
