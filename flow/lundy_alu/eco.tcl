# Post-route ECO on the routed top: hold by threshold-voltage swaps
#
# The clock tree is balanced and hold is repaired on estimated parasitics.
# On the routed top the wire-dominated branches of the tree come out 10 to
# 15% faster than estimated while the delay-cell chains of the boundary
# balance do not, so some launch and capture groups move apart: the second
# pass routed with 1,182 hold misses at FF, nearly all at the tiles' ld_data
# and scan_in pins and the ex_data ports, worst -27.9 ps there, and one scan
# path at -93.6 ps (runs/top-04-route.rst).
#
# This stage reads the detailed router's database (5_2_route_drt.odb, which
# the route stage copies) with the clock ECO's swaps (eco_clock.tcl) and the
# parasitics extracted from it, and slows
# the data paths of the hold misses by swapping their cells to a higher
# threshold voltage (SLVT to LVT, LVT to RVT). The flavours of a cell share
# its footprint and pin shapes (the kit's LEFs differ only in the implant
# layers), so no cell moves and no wire changes. Each batch takes one cell
# per missing path, the one with the most setup slack; a batch that leaves
# setup at SS under its floor, or any hold or electrical figure worse, is
# undone by halves, as flow/vt_recover.tcl does. Misses that swaps cannot
# close are reported and stay. Setup misses left after that get the opposite
# move (a lower threshold voltage on the cell with the most hold slack),
# under the same checks. The swaps are written to 5_2_eco_swaps.tcl and
# applied to the router's database by flow/lundy_alu/eco_apply.tcl, which
# writes 5_2_route.odb for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# the clock ECO's swaps first (eco_clock.tcl), so that hold is judged on the
# clock as it will be
proc eco_swap {name master} {
  set cell [get_cells $name]
  if {[llength $cell] != 1 || ![replace_cell $cell $master]} {
    utl::error FLW 969 "hold eco: clock cell $name was not swapped to $master"
  }
}
source $::env(RESULTS_DIR)/5_2_eco_clock_swaps.tcl

namespace eval hold_eco {

proc ps {value} {
  if {abs($value) > 1e9} {
    return inf
  }
  format %.1f $value
}

proc extract {} {
  variable spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  # cut resistances in ohms as sign-off sets them: without them this
  # extraction read a clock-gate enable path at +1.2 ps that sign-off
  # reads at -7.3 ps (runs/top-07-route.rst)
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc measure {} {
  set timing {}
  foreach scene {slow fast} {
    foreach side {max min} {
      dict set timing $scene $side wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      dict set timing $scene $side tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    }
  }
  dict set timing slew [sta::max_slew_violation_count]
  dict set timing cap [sta::max_capacitance_violation_count]
  return $timing
}

# Setup may not pass under its floor; hold TNS may not get worse at either
# corner, nor the electrical counts.
proc shortfalls {timing} {
  variable floor
  set found {}
  foreach scene {slow fast} {
    foreach quantity {wns tns} {
      if {[dict get $timing $scene max $quantity] < [dict get $floor $scene max $quantity] - 0.001} {
        lappend found "setup $scene"
      }
    }
    if {[dict get $timing $scene min tns] < [dict get $floor $scene min tns] - 0.001} {
      lappend found "hold $scene"
    }
  }
  foreach quantity {slew cap} {
    if {[dict get $timing $quantity] > [dict get $floor $quantity]} {
      lappend found $quantity
    }
  }
  lsort -unique $found
}

proc slower {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem$next]
  if {$master eq "NULL" || [get_lib_cells -quiet */$stem$next] eq ""} {
    return ""
  }
  return $stem$next
}

proc faster {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem$next]
  if {$master eq "NULL" || [get_lib_cells -quiet */$stem$next] eq ""} {
    return ""
  }
  return $stem$next
}

# a move is {cell from to}; column 1 undoes it, column 2 applies it
proc swap {moves column} {
  variable applied
  foreach move $moves {
    dict set applied [[sta::sta_to_db_inst [lindex $move 0]] getName] [lindex $move $column]
    if {![replace_cell [lindex $move 0] [lindex $move $column]]} {
      utl::error FLW 962 "hold eco: [get_full_name [lindex $move 0]] was not swapped to [lindex $move $column]"
    }
  }
}

proc attempt {moves} {
  variable kept
  variable undone
  variable skipped
  variable causes
  swap $moves 2
  set found [shortfalls [measure]]
  if {![llength $found]} {
    incr kept [llength $moves]
    return
  }
  swap $moves 1
  incr undone [llength $moves]
  foreach cause $found {
    dict incr causes $cause
  }
  if {[llength $moves] == 1} {
    dict set skipped [get_full_name [lindex $moves 0 0]] 1
    return
  }
  set half [expr {[llength $moves] / 2}]
  attempt [lrange $moves 0 $half-1]
  attempt [lrange $moves $half end]
}

# the hold misses at either corner, one path per endpoint: its slack and
# the driver pins of its data path, read at once, since the timer frees its
# path objects on the next search
proc misses {margin {side min} {scenes {slow fast}}} {
  set ends {}
  foreach scene $scenes {
    foreach end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
                   -endpoint_path_count 1 -corner [sta::find_scene $scene]] {
      set pin [get_full_name [$end pin]]
      set slack [$end slack]
      if {[dict exists $ends $pin] && $slack >= [lindex [dict get $ends $pin] 0]} {
        continue
      }
      set drivers {}
      foreach step [[$end path] pins] {
        if {[$step is_driver] && ![sta::is_clock $step]} {
          lappend drivers [get_full_name $step]
        }
      }
      dict set ends $pin [list $slack $drivers]
    }
  }
  return $ends
}

# the cell of a path to slow down: a driver on its data path with a slower
# flavour and the most setup slack at its output, registers included, clock
# network cells and the tiles left out
proc choice {drivers {direction slower} {slack_property slack_max}} {
  variable skipped
  variable chosen
  set best ""
  set best_slack -1e30
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[dict exists $skipped $cell_name] || [dict exists $chosen $cell_name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set target [$direction $master]
    if {$target eq ""} {
      continue
    }
    set slack [get_property $pin $slack_property]
    if {$slack eq "INF"} {
      set slack 1e29
    }
    if {$slack > $best_slack} {
      set best_slack $slack
      set best [list $cell $master $target]
    }
  }
  return $best
}

proc run {} {
  variable applied {}
  variable kept 0
  variable undone 0
  variable skipped {}
  variable causes {}
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
  set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2}]
  set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 30}]

  extract
  set initial [measure]
  variable floor {}
  foreach scene {slow fast} {
    foreach side {max min} {
      set margin [dict get [list max $setup_margin min 0] $side]
      dict set floor $scene $side wns [expr {min($margin, [dict get $initial $scene $side wns])}]
      dict set floor $scene $side tns [dict get $initial $scene $side tns]
    }
  }
  dict set floor slew [dict get $initial slew]
  dict set floor cap [dict get $initial cap]
  set first [misses 0]
  utl::info FLW 960 "hold eco: [dict size $first] endpoints miss hold, worst [ps [dict get $initial slow min wns]] ps at SS, [ps [dict get $initial fast min wns]] ps at FF"

  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [misses $hold_margin]
    if {![dict size $ends]} {
      break
    }
    variable chosen {}
    set moves {}
    dict for {pin entry} $ends {
      set move [choice [lindex $entry 1]]
      if {$move ne ""} {
        dict set chosen [get_full_name [lindex $move 0]] 1
        lappend moves $move
      }
    }
    if {![llength $moves]} {
      break
    }
    set before $kept
    attempt $moves
    # the tightened floors follow what was kept
    set now [measure]
    foreach scene {slow fast} {
      dict set floor $scene min tns [dict get $now $scene min tns]
    }
    utl::info FLW 961 [format "hold eco round %d: %d endpoints under %s ps, %d swaps tried, %d kept; hold WNS %s ps SS, %s ps FF, TNS %s ps FF; setup WNS %s ps SS" \
      $round [dict size $ends] $hold_margin [llength $moves] [expr {$kept - $before}] \
      [ps [dict get $now slow min wns]] [ps [dict get $now fast min wns]] [ps [dict get $now fast min tns]] [ps [dict get $now slow max wns]]]
    if {$kept == $before} {
      break
    }
  }

  # Setup misses left at SS get the opposite move: one cell of each path, the
  # one with the most hold slack, a lower threshold voltage. Neither setup
  # nor hold may get worse anywhere. The target keeps a margin, since
  # sign-off's port budgets count from a mean arrival a few ps from the
  # flow's: the fourth pass ended at +1.2 ps here and -7.3 ps at sign-off
  # (runs/top-07-route.rst).
  set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 10}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [misses $setup_target max slow]
    if {![dict size $ends]} {
      break
    }
    set now [measure]
    foreach scene {slow fast} {
      foreach side {max min} {
        dict set floor $scene $side wns [dict get $now $scene $side wns]
        dict set floor $scene $side tns [dict get $now $scene $side tns]
      }
    }
    variable chosen {}
    set moves {}
    dict for {pin entry} $ends {
      set move [choice [lindex $entry 1] faster slack_min]
      if {$move ne ""} {
        dict set chosen [get_full_name [lindex $move 0]] 1
        lappend moves $move
      }
    }
    if {![llength $moves]} {
      break
    }
    set before $kept
    attempt $moves
    set now [measure]
    utl::info FLW 966 [format "setup eco round %d: %d endpoints missing at SS, %d swaps tried, %d kept; setup WNS %s ps SS; hold WNS %s ps SS, %s ps FF" \
      $round [dict size $ends] [llength $moves] [expr {$kept - $before}] \
      [ps [dict get $now slow max wns]] [ps [dict get $now slow min wns]] [ps [dict get $now fast min wns]]]
    if {$kept == $before} {
      break
    }
  }

  set final [measure]
  set last [misses 0]
  set text {}
  foreach {scene side label} {slow max "setup SS" fast max "setup FF" slow min "hold SS" fast min "hold FF"} {
    lappend text [format "%s WNS %s -> %s ps, TNS %s -> %s ps" $label \
      [ps [dict get $initial $scene $side wns]] [ps [dict get $final $scene $side wns]] \
      [ps [dict get $initial $scene $side tns]] [ps [dict get $final $scene $side tns]]]
  }
  utl::info FLW 963 "hold eco: $kept swaps kept, $undone undone ([join [lmap {c n} $causes {format "%s %d" $c $n}] {, }]), [dict size $skipped] cells skipped; [join $text {; }]"
  utl::info FLW 964 "hold eco: [dict size $last] endpoints still miss hold"
  set shown 0
  dict for {pin entry} $last {
    if {[incr shown] > 20} {
      break
    }
    utl::info FLW 965 "hold eco: still missing $pin [ps [sta::time_sta_ui [lindex $entry 0]]] ps"
  }
}

}

hold_eco::run

# Extraction drops the router's patches from the wires in memory, so this
# session does not write the database. It writes the swaps, each cell with
# its final master, and flow/lundy_alu/eco_apply.tcl applies them to the
# router's database in a session of its own.
set swaps [open $::env(RESULTS_DIR)/5_2_eco_swaps.tcl w]
puts $swaps "# written by flow/lundy_alu/eco.tcl: the cells whose master the ECO changed"
set changed 0
dict for {name master} $hold_eco::applied {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 967 "hold eco: no instance $name"
  }
  puts $swaps [list eco_swap $name $master]
  incr changed
}
close $swaps
utl::info FLW 968 "hold eco: $changed cells with a new master written to 5_2_eco_swaps.tcl"

