namespace eval vt_recover {

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {value} {
  if {abs($value) > 1e9} {
    return inf
  }
  format %.1f $value
}

# cells as tools/vt_mix.tcl counts them
proc flavour {master} {
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    return ""
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    return [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  return ""
}

proc count {} {
  set count {SLVT 0 LVT 0 RVT 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [flavour [$inst getMaster]]
    if {$kind ne ""} {
      dict incr count $kind
    }
  }
  dict set count total [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]
  return $count
}

proc share {count kind} {
  expr {100.0 * [dict get $count $kind] / [dict get $count total]}
}

# A swap leaves the fanin nets of the cell without parasitics, because the
# estimator keeps only the reduced models and the timer drops those when a
# load pin changes. Every check after a swap therefore estimates afresh.
proc measure {} {
  variable stale
  variable source
  variable checks
  if {$stale} {
    if {$source ne "extracted"} {
      estimate_parasitics -$source
    }
    set stale 0
    incr checks
  }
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

proc shortfalls {timing} {
  variable floor
  set found {}
  foreach scene {slow fast} {
    foreach side {max min} {
      foreach quantity {wns tns} {
        if {[dict get $timing $scene $side $quantity] < [dict get $floor $scene $side $quantity] - 0.001} {
          lappend found "[dict get {max setup min hold} $side] $scene"
        }
      }
    }
  }
  if {[dict get $timing slew] > [dict get $floor slew]} {
    lappend found "max slew"
  }
  if {[dict get $timing cap] > [dict get $floor cap]} {
    lappend found "max capacitance"
  }
  lsort -unique $found
}

# a move is {cell from to}, and column picks the master to apply
proc swap {moves column} {
  variable stale
  set stale 1
  foreach move $moves {
    set cell [lindex $move 0]
    if {![replace_cell $cell [lindex $move $column]]} {
      utl::error FLW 935 "vt recovery: [get_full_name $cell] was not swapped to [lindex $move $column]"
    }
  }
}

# undo and halve on failure
proc attempt {moves} {
  variable kept
  variable undone
  variable skipped
  variable checks
  variable max_checks
  variable causes
  if {$checks >= $max_checks} {
    return
  }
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

# Candidates are ranked by the worst setup slack at their outputs, largest
# first, with unconstrained cells ahead. Every cell with a pin on the clock
# network (buffers, gates and registers) is left alone, as are dont_touch cells.
proc candidates {from to} {
  variable floor
  variable slew_limit
  variable skipped
  set slew_share [expr {1.0 - [setting SLEW_MARGIN 0] / 100.0}]
  set db [ord::get_db]
  set targets {}
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[flavour $master] ni $from || [$inst isDoNotTouch] || [dict exists $skipped [get_full_name $cell]]} {
      continue
    }

    # same cell and footprint in the target flavour
    set name [$master getName]
    if {![dict exists $targets $name]} {
      regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem
      set target [$db findMaster $stem$to]
      if {$target ne "NULL" && [$target getWidth] == [$master getWidth] && [$target getHeight] == [$master getHeight]
          && [get_lib_cells -quiet */$stem$to] ne ""} {
        dict set targets $name $stem$to
      } else {
        dict set targets $name ""
      }
    }
    if {[dict get $targets $name] eq ""} {
      continue
    }

    # clock pins, slack and slew
    set clocked 0
    set slack 1e30
    set slew 0.0
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::is_clock $pin]} {
        set clocked 1
        break
      }
      if {[$pin is_driver]} {
        set value [get_property $pin slack_max]
        if {$value ne "INF" && $value < $slack} {
          set slack $value
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    $pins finish
    if {$clocked} {
      continue
    }

    # A cell under the setup floor can only sink further, so it is not tried.
    # A higher Vt slows the output edge by up to half, and cells whose edge
    # would then pass the slew limit, less the flow's slew margin, are not
    # tried either. The edge counts at the far end of the driven net: the
    # fourth top pass judged the driver's own pin, turned repeaters on 175 um
    # nets from SLVT to LVT, and their loads read 426 ps at SS after routing
    # against the 320 ps limit (runs/top-07-route.rst).
    if {$slack < [dict get $floor slow max wns]} {
      continue
    }
    if {$slew_limit > 0.0 && 1.5 * $slew > $slew_limit * $slew_share} {
      continue
    }
    if {$slew_limit > 0.0} {
      set far 0.0
      foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {![get_property $load is_hierarchical]} {
            set far [expr {max($far, [get_property $load slew_max])}]
          }
        }
      }
      if {1.5 * $far > $slew_limit * $slew_share} {
        continue
      }
    }
    lappend candidates [list $cell $name [dict get $targets $name] $slack]
  }
  lsort -real -decreasing -index 3 $candidates
}

# Cells are ranked afresh before every batch. Most swaps to RVT cost a path
# less than 50 ps of setup slack at SS, and most from SLVT to LVT less than
# 20 ps (the allowance), so a batch takes no more cells of one path than its
# slack above the floor pays for. The cells of a path share its slack, which
# stands for the path here.
proc phase {number from to allowance need} {
  variable kept
  variable checks
  variable max_checks
  variable floor
  set batch 0
  set round 0
  while {$need > 0 && $checks < $max_checks} {
    measure
    set candidates [candidates $from $to]
    if {![llength $candidates]} {
      break
    }
    if {$batch == 0} {
      set batch [expr {max(1, int(ceil(0.05 * [llength $candidates])))}]
    }
    set size [expr {min($batch, $need)}]
    set moves {}
    set taken {}
    foreach candidate $candidates {
      if {[llength $moves] >= $size} {
        break
      }
      set slack [lindex $candidate 3]
      if {$slack < 1e29} {
        set path [format %.3f $slack]
        set room [expr {max(1, int(($slack - [dict get $floor slow max wns]) / $allowance))}]
        if {[dict exists $taken $path] && [dict get $taken $path] >= $room} {
          continue
        }
        dict incr taken $path
      }
      lappend moves $candidate
    }

    incr round
    set before $kept
    attempt $moves
    set need [expr {$need - ($kept - $before)}]
    set count [count]
    utl::info FLW 931 [format "vt recovery phase %d batch %d: %d of %d cells to %sVT kept, SLVT %.1f%%, RVT %.1f%%, %d still needed" \
      $number $round [expr {$kept - $before}] [llength $moves] $to [share $count SLVT] [share $count RVT] [expr {max(0, $need)}]]
  }
  if {$need > 0} {
    if {$checks >= $max_checks} {
      utl::warn FLW 934 "vt recovery phase $number: stopped after $checks timing checks (VT_MAX_CHECKS), $need cells short"
    } else {
      utl::warn FLW 934 "vt recovery phase $number: no candidate left, $need cells short"
    }
  }
}

# The run keeps its variables local, clear of the flow's globals. With
# extracted parasitics read from SPEF the networks stay on the nets through a
# swap, so nothing is estimated again.
proc run {{parasitics estimated}} {
  # session
  if {[[ord::get_db] getChip] eq "NULL" || [ord::get_db_block] eq "NULL"} {
    utl::error FLW 932 "vt recovery: no design loaded"
  }
  foreach scene {slow fast} {
    if {[sta::find_scene $scene] eq "NULL"} {
      utl::error FLW 933 "vt recovery: no scene $scene (the scenes are [sta::scenes]), CORNERS must be slow fast"
    }
  }
  if {[llength [get_libs -quiet *]] == 0} {
    utl::error FLW 932 "vt recovery: no Liberty loaded"
  }
  if {[llength [all_clocks]] == 0} {
    utl::error FLW 932 "vt recovery: no clock defined, read the SDC first"
  }
  if {$parasitics eq "extracted"} {
    variable source extracted
  } elseif {![est::have_estimated_parasitics]} {
    utl::error FLW 932 "vt recovery: no estimated parasitics, run estimate_parasitics first"
  } else {
    variable source [expr {[grt::have_routes] ? "global_routing" : "placement"}]
  }
  variable stale 0
  variable checks 0
  variable kept 0
  variable undone 0
  variable skipped {}
  variable causes {}

  # limits
  set setup_margin [setting VT_SETUP_MARGIN 20]
  set hold_margin [setting VT_HOLD_MARGIN 5]
  set rvt_target [setting VT_TARGET_RVT_PCT 34]
  set slvt_target [setting VT_TARGET_SLVT_PCT 31]
  variable max_checks [setting VT_MAX_CHECKS 40]

  # floors
  # A level that starts under a margin may not get worse than it starts.
  set initial [measure]
  variable floor {}
  foreach scene {slow fast} {
    foreach side {max min} {
      set margin [dict get [list max $setup_margin min $hold_margin] $side]
      dict set floor $scene $side wns [expr {min($margin, [dict get $initial $scene $side wns])}]
      dict set floor $scene $side tns [dict get $initial $scene $side tns]
    }
  }
  dict set floor slew [dict get $initial slew]
  dict set floor cap [dict get $initial cap]
  variable slew_limit [sta::max_slew_check_limit]

  # phase 1: LVT and SLVT to RVT
  set start [count]
  set total [dict get $start total]
  if {$total == 0} {
    utl::error FLW 932 "vt recovery: [[ord::get_db_block] getName] has no standard cells"
  }
  phase 1 {LVT SLVT} R 50 [expr {int(ceil($rvt_target * $total / 100.0)) - [dict get $start RVT]}]

  # phase 2: SLVT to LVT
  set middle [count]
  phase 2 {SLVT} L 20 [expr {[dict get $middle SLVT] - int(floor($slvt_target * $total / 100.0))}]

  # summary
  set final [measure]
  set end [count]
  if {[llength [shortfalls $final]]} {
    utl::warn FLW 934 "vt recovery: the final timing is under a floor ([join [shortfalls $final] {, }])"
  }
  set shares {}
  foreach kind {SLVT LVT RVT} {
    lappend shares [format "%s %d (%.1f%%) -> %d (%.1f%%)" $kind [dict get $start $kind] [share $start $kind] \
      [dict get $end $kind] [share $end $kind]]
  }
  set slacks {}
  foreach {scene side label} {slow max "setup slow" slow min "hold slow" fast min "hold fast"} {
    lappend slacks [format "%s WNS %s -> %s ps TNS %s -> %s ps" $label \
      [ps [dict get $initial $scene $side wns]] [ps [dict get $final $scene $side wns]] \
      [ps [dict get $initial $scene $side tns]] [ps [dict get $final $scene $side tns]]]
  }
  set undone_text "$undone undone"
  if {[dict size $causes]} {
    set undone_text "$undone undone (failed checks: [join [lmap {cause times} $causes {format "%s %d" $cause $times}] {, }])"
  }
  utl::info FLW 930 "vt recovery of $total cells: [join $shares {, }], $kept swaps kept, $undone_text,\
    [dict size $skipped] cells skipped, $checks timing checks, [join $slacks {, }]"
}

}
