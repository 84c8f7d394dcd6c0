# Post-route ECO on the routed top: slew by threshold-voltage swaps
#
# The route stage mends slew in the router's session with larger drivers and
# repeaters (flow/eco_route.tcl), but the route after that ECO routes every
# net again, so a net can come out over the limit on the new route: the
# sixth pass ended with four nets over 320 ps at SS (runs/top-09-route.rst).
# Here the driver of each signal net over its limit gets a lower threshold
# voltage (RVT to LVT, LVT to SLVT): the flavours share footprint and pins,
# so no cell moves and no wire changes. On the sixth pass's routed top,
# SLVT drivers took those nets 2 to 9% lower (381.4 to 360.1 ps on the worst),
# so this mends only nets a little over the limit; the rest is reported.
#
# A step is taken if the count of slew violations falls, or the worst slew
# on the net's loads falls by ECO_SLEW_MIN_GAIN ps with the count unchanged
# (so that RVT to LVT may lead on to SLVT), and no other figure gets worse;
# a driver whose steps took no violation away goes back to its master.
# The figures: setup WNS may fall to its floor
# (min(0, before)) and its TNS not at all, hold WNS may fall to
# min(ECO_SLEW_HOLD_MARGIN, before) and its TNS not at all, at SS and FF,
# and the capacitance count may not rise.
#
# The session reads the detailed router's database with the swaps of
# flow/lundy_alu/eco_clock.tcl and eco.tcl and the extraction that eco.tcl
# wrote (5_2_route_eco.spef; swaps change no wire). It appends its swaps to
# 5_2_eco_swaps.tcl, which flow/lundy_alu/eco_apply.tcl applies.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

proc eco_swap {name master} {
  set cell [get_cells $name]
  if {[llength $cell] != 1 || ![replace_cell $cell $master]} {
    utl::error FLW 980 "slew eco: $name was not swapped to $master"
  }
}
foreach swaps {5_2_eco_clock_swaps.tcl 5_2_eco_swaps.tcl} {
  set file $::env(RESULTS_DIR)/$swaps
  if {![file exists $file]} {
    utl::error FLW 981 "slew eco: $file is missing; run flow/lundy_alu/eco_clock.tcl and eco.tcl first"
  }
  source $file
}
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
if {![file exists $spef]} {
  utl::error FLW 981 "slew eco: $spef is missing; flow/lundy_alu/eco.tcl writes it"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

namespace eval slew_eco {

proc ps {value} {
  if {abs($value) > 1e9} {
    return inf
  }
  format %.1f $value
}

proc measure {} {
  set timing {}
  foreach scene $::env(CORNERS) {
    foreach side {max min} {
      dict set timing $scene $side wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      dict set timing $scene $side tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    }
  }
  dict set timing slew [sta::max_slew_violation_count]
  dict set timing cap [sta::max_capacitance_violation_count]
  return $timing
}

proc shortfalls {before after hold_margin} {
  set found {}
  foreach scene $::env(CORNERS) {
    foreach side {max min} {
      set label "[dict get {max setup min hold} $side] $scene"
      set goal [dict get [list max 0.0 min $hold_margin] $side]
      set floor [expr {min($goal, [dict get $before $scene $side wns])}]
      if {[dict get $after $scene $side wns] < $floor - 0.001} {
        lappend found "$label worst"
      }
      if {[dict get $after $scene $side tns] < [dict get $before $scene $side tns] - 0.001} {
        lappend found "$label total"
      }
    }
  }
  if {[dict get $after cap] > [dict get $before cap]} {
    lappend found cap
  }
  return $found
}

proc faster {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $flavour]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"
      || [get_lib_cells -quiet */$stem$next] eq ""} {
    return ""
  }
  return $stem$next
}

# the worst slew over the input pins of a net, at any corner
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

# the signal nets with a pin over its slew limit, with their driving cell
proc violating_nets {} {
  set nets {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      utl::error FLW 982 "slew eco: slew report line not understood: $line"
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      # a port over its limit has no cell to swap here
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set nets [$net getName] [list $net [$iterm getInst]]
      }
    }
  }
  return $nets
}

proc run {} {
  variable applied {}
  set hold_margin [expr {[info exists ::env(ECO_SLEW_HOLD_MARGIN)] ? $::env(ECO_SLEW_HOLD_MARGIN) : 2.0}]
  set min_gain [expr {[info exists ::env(ECO_SLEW_MIN_GAIN)] ? $::env(ECO_SLEW_MIN_GAIN) : 1.0}]
  set current [measure]
  set initial $current
  set nets [violating_nets]
  utl::info FLW 983 "slew eco: [dict get $current slew] slew violations on [dict size $nets] signal nets with a driving cell"
  set kept 0
  dict for {name entry} $nets {
    lassign $entry net inst
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      utl::info FLW 984 "slew eco: net $name, driver [$inst getName] is a block or dont_touch, left"
      continue
    }
    set cell [get_cells [$inst getName]]
    set start_master [[$inst getMaster] getName]
    set base [load_slew $net]
    set start_timing $current
    set master $start_master
    while {[set move [faster $master]] ne ""} {
      set slew_before [load_slew $net]
      replace_cell $cell $move
      set after [measure]
      set slew_after [load_slew $net]
      set found [shortfalls $current $after $hold_margin]
      set gain [expr {[dict get $after slew] < [dict get $current slew]
                      || ([dict get $after slew] == [dict get $current slew] && $slew_after < $slew_before - $min_gain)}]
      if {[llength $found] || !$gain} {
        replace_cell $cell $master
        if {[llength $found]} {
          utl::info FLW 985 "slew eco: net $name, [$inst getName] $master -> $move undone ([join $found {, }])"
        }
        break
      }
      set master $move
      set current $after
    }
    # a net whose swaps took no violation away goes back to its first master
    if {$master ne $start_master && [dict get $current slew] >= [dict get $start_timing slew]} {
      replace_cell $cell $start_master
      set master $start_master
      set current [measure]
    }
    if {$master ne $start_master} {
      dict set applied [$inst getName] $master
      incr kept
      utl::info FLW 986 "slew eco: net $name, [$inst getName] $start_master -> $master, load slew [ps $base] -> [ps [load_slew $net]] ps, violations [dict get $current slew]"
    } else {
      utl::info FLW 987 "slew eco: net $name, [$inst getName] $start_master left, load slew [ps $base] ps"
    }
  }
  set text {}
  foreach scene $::env(CORNERS) {
    foreach side {max min} {
      lappend text [format "%s %s WNS %s -> %s ps" [dict get {max setup min hold} $side] $scene \
        [ps [dict get $initial $scene $side wns]] [ps [dict get $current $scene $side wns]]]
    }
  }
  utl::info FLW 988 "slew eco: $kept drivers swapped, slew violations [dict get $initial slew] -> [dict get $current slew]; [join $text {; }]"
}

}

slew_eco::run

# the swaps go after those of eco.tcl, each cell with its final master
set swaps [open $::env(RESULTS_DIR)/5_2_eco_swaps.tcl a]
puts $swaps "# appended by flow/lundy_alu/eco_slew.tcl: drivers of nets over their slew limit"
dict for {name master} $slew_eco::applied {
  puts $swaps [list eco_swap $name $master]
}
close $swaps
utl::info FLW 989 "slew eco: [dict size $slew_eco::applied] swaps appended to 5_2_eco_swaps.tcl"
