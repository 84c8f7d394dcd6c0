source $::env(SCRIPTS_DIR)/load.tcl

set step [expr {[env_var_exists_and_non_empty ECO_ROUTE_STEP] ? $::env(ECO_ROUTE_STEP) : "repair"}]
# "session" repairs the design that the calling session holds, right after
# its detailed route, so that the router keeps its own state
if {$step ni {repair session check}} {
  utl::error FLW 873 "eco route: ECO_ROUTE_STEP is $step, not repair, session or check"
}
set sdc [expr {[env_var_exists_and_non_empty ECO_ROUTE_SDC] ? $::env(ECO_ROUTE_SDC) : "5_1_grt.sdc"}]
set input [file rootname $::env(ECO_ROUTE_INPUT)]
set output [file rootname $::env(ECO_ROUTE_OUTPUT)]
if {$input eq $output} {
  utl::error FLW 873 "eco route: input and output are both $input.odb"
}
set summary_file $::env(REPORTS_DIR)/${output}_eco.rpt
set hold_corner [expr {[env_var_exists_and_non_empty ECO_ROUTE_HOLD_CORNER] ? $::env(ECO_ROUTE_HOLD_CORNER) : "fast"}]
set setup_corner [expr {[env_var_exists_and_non_empty ECO_ROUTE_SETUP_CORNER] ? $::env(ECO_ROUTE_SETUP_CORNER) : "slow"}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_ROUTE_HOLD_MARGIN] ? $::env(ECO_ROUTE_HOLD_MARGIN) : 0.0}]
set setup_margin [expr {[env_var_exists_and_non_empty ECO_ROUTE_SETUP_MARGIN] ? $::env(ECO_ROUTE_SETUP_MARGIN) : 0.0}]
foreach corner [list $hold_corner $setup_corner] {
  if {$corner ni [env_var_or_empty CORNERS]} {
    utl::error FLW 873 "eco route: corner $corner is not in CORNERS ([env_var_or_empty CORNERS])"
  }
}

namespace eval eco_route {

proc ps {value} {
  if {abs($value) > 1e6} {
    return inf
  }
  format %.1f $value
}

proc goal {corner side} {
  if {$side eq "min" && $corner eq $::hold_corner} {
    return $::hold_margin
  }
  if {$side eq "max" && $corner eq $::setup_corner} {
    return $::setup_margin
  }
  return 0.0
}

proc measure {} {
  set timing {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set timing $corner $side wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      dict set timing $corner $side tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
  }
  dict set timing slew [sta::max_slew_violation_count]
  dict set timing cap [sta::max_capacitance_violation_count]
  return $timing
}

# A worst slack may fall as far as its goal, a total may not fall at all,
# and the electrical counts may not rise.
proc worse {before after {skip {}}} {
  set found {}
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set label "[dict get {max setup min hold} $side] $corner"
      set floor [expr {min([dict get $before $corner $side wns], [goal $corner $side])}]
      if {[dict get $after $corner $side wns] < $floor - 0.001} {
        lappend found "$label worst"
      }
      if {[dict get $after $corner $side tns] < [dict get $before $corner $side tns] - 0.001} {
        lappend found "$label total"
      }
    }
  }
  foreach quantity {slew cap} {
    if {[dict get $after $quantity] > [dict get $before $quantity]} {
      lappend found $quantity
    }
  }
  return [lmap label $found {expr {$label in $skip ? [continue] : $label}}]
}

proc slack {pin corner side} {
  set paths [find_timing_paths -path_delay $side -to $pin -corner [sta::find_scene $corner]]
  if {![llength $paths]} {
    return 1e9
  }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

# endpoints under a margin, worst first, with the driver pins of their path
# read at once, since the timer frees its path objects on the next search
proc endpoints {corner side margin} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
                 -endpoint_path_count 1 -corner [sta::find_scene $corner] -sort_by_slack] {
    set pin [get_full_name [$end pin]]
    if {[dict exists $ends $pin]} {
      continue
    }
    set drivers {}
    foreach step [[$end path] pins] {
      if {[$step is_driver] && ![sta::is_clock $step]} {
        lappend drivers [get_full_name $step]
      }
    }
    dict set ends $pin [list [sta::time_sta_ui [$end slack]] $drivers]
  }
  return $ends
}

proc pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 901 "eco route: no single pin $name"
  }
  return $pin
}

proc estimate {pins} {
  foreach pin $pins {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
}

# a delay cell between a load pin and its net: returns {cell net load pin}
proc insert {pin_name master} {
  variable inserted
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set cell [insert_buffer -buffer_cell $master -load_pins [list $pin] -location [list $x $y] \
              -buffer_name eco_hold_[incr inserted] -net_name eco_hold_net_$inserted]
  set cell [sta::sta_to_db_inst $cell]
  estimate [list $pin [get_pins [$cell getName]/A]]
  return [list $cell [$iterm getNet] $iterm $pin_name]
}

# the driver and load pin of each net on the worst path to a pin, clock
# network left out, as {driver load} names
proc stages {pin corner side} {
  set paths [find_timing_paths -path_delay $side -to $pin -corner [sta::find_scene $corner]]
  set found {}
  if {![llength $paths]} {
    return $found
  }
  # The path lists its pins from the endpoint back.
  set driver ""
  foreach step [lreverse [[[lindex $paths 0] path] pins]] {
    if {[sta::is_clock $step]} {
      set driver ""
      continue
    }
    if {[$step is_driver]} {
      set driver [get_full_name $step]
    } elseif {$driver ne ""} {
      lappend found [list $driver [get_full_name $step]]
      set driver ""
    }
  }
  return $found
}

proc location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# a repeater halfway along a long stage of a setup path: the loads of the
# driver's net nearer the path's load than the driver move to it; returns
# {cell new_net first_net load_iterms} or "" where the stage is short
proc repeat {driver load master reach} {
  variable repeated
  set driver_iterm [sta::sta_to_db_pin [get_pins $driver]]
  set load_iterm [sta::sta_to_db_pin [get_pins $load]]
  set net [$driver_iterm getNet]
  set from [location $driver_iterm]
  set to [location $load_iterm]
  if {$net eq "NULL" || [distance $from $to] < $reach} {
    return ""
  }
  set moved {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set point [location $iterm]
    if {[distance $point $to] < [distance $point $from]} {
      lappend moved $iterm
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  if {![llength $moved] || [llength [$net getBTerms]]} {
    return ""
  }
  set x [expr {([lindex $from 0] + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
  set y [expr {([lindex $from 1] + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
  set pins [lmap iterm $moved {pin_of $iterm}]
  set cell [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
              -buffer_name eco_setup_[incr repeated] -net_name eco_setup_net_$repeated]
  set cell [sta::sta_to_db_inst $cell]
  estimate [list [get_pins $driver] [lindex $pins 0]]
  return [list $cell [[lindex $moved 0] getNet] $net $moved]
}

# The estimator crashes (computeAverageCutResistance, seen on gcd) when a
# net is estimated before the resizer has inserted a cell in the session;
# a buffer inserted and removed again sets it up.
proc warm_up {pin master} {
  variable warm
  if {[info exists warm]} {
    return
  }
  remove [insert $pin $master]
  set warm 1
}

# the worst slew at any corner on the load pins of a net
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
    }
  }
  return $worst
}

# the driving cells of the signal nets over their slew limit, by name
proc slew_drivers {} {
  set slew_drivers {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      utl::error FLW 898 "eco route: slew report line not understood: $line"
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set slew_drivers [[$iterm getInst] getName] 1
      }
    }
  }
  return $slew_drivers
}

proc unrepeat {record} {
  lassign $record cell new_net net moved
  foreach iterm $moved {
    $iterm disconnect
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $new_net
  foreach iterm $moved {
    $iterm connect $net
  }
  estimate [list [pin_of [lindex $moved 0]]]
}

# The load goes back to its first net by odb, which keeps that net and its
# wires; insert_buffer's own removal may keep the new net instead.
proc remove {record} {
  lassign $record cell new_net iterm pin
  set net [[$cell findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $new_net
  $iterm connect $net
  estimate [list [get_pins $pin]]
}

# the masters that a setup path may take for a cell: a faster threshold
# voltage of the same size first, then the next size of the same voltage
proc faster {master} {
  if {![regexp {^(.*?)x([0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $master -> kind size flavour]} {
    return {}
  }
  set moves {}
  set next [dict get {R L L SL SL ""} $flavour]
  if {$next ne "" && [usable ${kind}x${size}_ASAP7_75t_$next]} {
    lappend moves ${kind}x${size}_ASAP7_75t_$next
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set larger ""
  set larger_area 1e9
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${kind}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name] || ![usable $name]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && $cell_area < $larger_area} {
      set larger $name
      set larger_area $cell_area
    }
  }
  if {$larger ne ""} {
    lappend moves $larger
  }
  return $moves
}

# DONT_USE_CELLS is matched by name, since set_dont_use leaves the
# Liberty cells' dont_use property as it is
proc usable {master} {
  if {![llength [get_lib_cells -quiet */$master]] || [[ord::get_db] findMaster $master] eq "NULL"} {
    return 0
  }
  foreach pattern [env_var_or_empty DONT_USE_CELLS] {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

proc same_footprint {first second} {
  set first [[ord::get_db] findMaster $first]
  set second [[ord::get_db] findMaster $second]
  expr {[$first getWidth] == [$second getWidth] && [$first getHeight] == [$second getHeight]
        && [regsub {_ASAP7_75t_\w+$} [$first getName] {}] eq [regsub {_ASAP7_75t_\w+$} [$second getName] {}]}
}

# the router's checker report, as a dict from {type layer box} to the
# sources of each marker there
proc markers {file} {
  if {![file exists $file]} {
    utl::error FLW 889 "eco route: no $file; run flow/eco_route_extract.tcl on its database"
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set markers {}
  for {set index 0} {$index < [llength $lines]} {incr index 3} {
    lassign [lrange $lines $index $index+2] type sources box
    if {![regexp {^violation type: (.+)$} $type -> type]
        || ![regexp {^\s+srcs:(.*)$} $sources -> sources]
        || ![regexp {^\s+bbox = (.+) on Layer (\S+)$} $box -> box layer]} {
      utl::error FLW 889 "eco route: marker [expr {$index / 3 + 1}] not understood in $file"
    }
    dict lappend markers [list $type $layer $box] [string trim $sources]
  }
  return $markers
}

proc count {file} {
  set total 0
  foreach sources [dict values [markers $file]] {
    incr total [llength $sources]
  }
  return $total
}

# markers of the second report beyond those of the first at the same place,
# each as {{type layer box} sources}
proc fresh {first second} {
  set found {}
  dict for {marker sources} $second {
    set old [expr {[dict exists $first $marker] ? [llength [dict get $first $marker]] : 0}]
    foreach entry [lrange $sources $old end] {
      lappend found [list $marker $entry]
    }
  }
  return $found
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

}

# report lines the check reads back
proc eco_record {line} {
  global summary
  puts $summary $line
  flush $summary
}

proc eco_time {label start} {
  set seconds [expr {[clock seconds] - $start}]
  utl::info FLW 874 "eco route: $label took $seconds s"
  eco_record [list time $label $seconds]
}

if {$step in {repair session}} {
  set start [clock seconds]
  if {$step eq "repair"} {
    load_design $input.odb $sdc
  }
  set_propagated_clock [all_clocks]
  # Extracting here would drop the router's patch wires from the database
  # that this session writes (runs/top-05-route.rst), so the parasitics come
  # from flow/eco_route_extract.tcl.
  set spef $::env(RESULTS_DIR)/$input.spef
  if {![file exists $spef]} {
    utl::error FLW 875 "eco route: no $spef; run flow/eco_route_extract.tcl on $input.odb first"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set summary [open $summary_file w]
  eco_time load $start

  set start [clock seconds]
  set initial [eco_route::measure]
  dict for {corner sides} [dict remove $initial slew cap] {
    dict for {side figures} $sides {
      eco_record [list before $corner $side [eco_route::ps [dict get $figures wns]] [eco_route::ps [dict get $figures tns]]]
    }
  }

  # The incremental global route watches every edit from here on, trials
  # that are undone included.
  remove_fillers
  global_route -start_incremental

  # clock leaves: split among buffers of the driver's master
  # A leaf at the end of the balance's delay chains can span 100 um, and
  # its far sinks then see twice the clock slew limit once routed
  # (runs/top-08-route.rst). A leaf with a sink over ECO_ROUTE_CLOCK_SLEW
  # ps gets one buffer for each ECO_ROUTE_CLOCK_SPAN um of its long side,
  # each driving the sinks of its stretch, and a split that leaves setup,
  # slew or capacitance worse, or a hold worst slack under its floor, is
  # undone.
  set clock_span [expr {[env_var_exists_and_non_empty ECO_ROUTE_CLOCK_SPAN] ? $::env(ECO_ROUTE_CLOCK_SPAN) : 0}]
  set clock_slew [expr {[env_var_exists_and_non_empty ECO_ROUTE_CLOCK_SLEW] ? $::env(ECO_ROUTE_CLOCK_SLEW) : 0}]
  set clock_hold_floor [expr {[env_var_exists_and_non_empty ECO_ROUTE_CLOCK_HOLD_FLOOR] ? $::env(ECO_ROUTE_CLOCK_HOLD_FLOOR) : 1e30}]
  set current $initial
  set clock_buffers {}
  set clock_count 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  if {$clock_span > 0} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
      }
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set driver ""
          break
        }
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {$driver eq "" || [llength $sinks] < 4} {
        continue
      }
      set worst 0.0
      foreach iterm $sinks {
        set pin [eco_route::pin_of $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $clock_slew} {
        lappend leaves [list $net $driver $sinks $worst]
      }
    }
  }
  if {$clock_span > 0} {
    utl::info FLW 900 "eco route: [llength $leaves] clock leaves with a sink over $clock_slew ps"
  }
  foreach leaf $leaves {
    lassign $leaf net driver sinks worst
    set points {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set parts [expr {int(ceil(max($width, $height) / $clock_span))}]
    if {$parts < 2} {
      continue
    }
    set points [lsort -real -index $axis $points]
    set master [[[$driver getInst] getMaster] getName]
    set records {}
    set size [expr {int(ceil(double([llength $points]) / $parts))}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
      set group [lrange $points $first [expr {$first + $size - 1}]]
      set pins [lmap point $group {eco_route::pin_of [lindex $point 0]}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      incr clock_count
      set cell [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
                  -buffer_name eco_clock_$clock_count -net_name eco_clock_net_$clock_count]
      set cell [sta::sta_to_db_inst $cell]
      set new_net [[[lindex $group 0 0] getNet] getName]
      [$block findNet $new_net] setSigType CLOCK
      lappend records [list $cell [$block findNet $new_net] [lmap point $group {lindex $point 0}]]
      eco_route::estimate [concat [lindex $pins 0] [get_pins [$cell getName]/A]]
    }
    # Hold may fall here, since the hold targets are read after the splits
    # and repaired with delay cells: the totals freely, the worst slack as
    # far as ECO_ROUTE_CLOCK_HOLD_FLOOR ps (or its goal, or where it was, if
    # lower). With the worst slack held to where it was, a session that
    # started with little hold to spare kept two leaves of 111 and 115 ps
    # unsplit (eighth pass, runs/top-11-route.rst).
    set timing [eco_route::measure]
    set skip {}
    foreach corner $::env(CORNERS) {
      lappend skip "hold $corner total" "hold $corner worst"
    }
    set found [eco_route::worse $current $timing $skip]
    foreach corner $::env(CORNERS) {
      set floor [expr {min([dict get $current $corner min wns], [eco_route::goal $corner min], $clock_hold_floor)}]
      if {[dict get $timing $corner min wns] < $floor - 0.001} {
        lappend found "hold $corner worst [eco_route::ps [dict get $timing $corner min wns]] ps, under [eco_route::ps $floor] ps"
      }
    }
    # The timer keeps clock paths through cells that odb alone removes and
    # then crashes, so the resizer takes the buffers out again.
    if {[llength $found]} {
      remove_buffers {*}[lmap record $records {[lindex $record 0] getName}]
      eco_route::estimate [list [eco_route::pin_of $driver]]
      set current [eco_route::measure]
      utl::info FLW 900 "eco route: clock leaf [$net getName] ([format %.1f $worst] ps) not split: [join $found {, }]"
      continue
    }
    set current $timing
    foreach record $records {
      lappend clock_buffers [lindex $record 0]
      eco_record [list added [[lindex $record 0] getName] $master [$net getName]]
    }
    utl::info FLW 900 "eco route: clock leaf [$net getName] ([format %.1f $worst] ps, [llength $sinks] sinks over [format %.0f [expr {max($width, $height)}]] um) split among [llength $records] $master"
  }

  # targets, on the clock as the splits leave it
  set hold_ends [eco_route::endpoints $hold_corner min $hold_margin]
  set setup_ends [eco_route::endpoints $setup_corner max $setup_margin]
  utl::info FLW 876 "eco route: [dict size $hold_ends] hold endpoints under $hold_margin ps at $hold_corner, [dict size $setup_ends] setup endpoints under $setup_margin ps at $setup_corner"
  dict for {pin entry} $hold_ends {
    eco_record [list target hold $pin $hold_corner $hold_margin [eco_route::ps [lindex $entry 0]]]
  }
  dict for {pin entry} $setup_ends {
    eco_record [list target setup $pin $setup_corner $setup_margin [eco_route::ps [lindex $entry 0]]]
  }

  # hold: delay cells
  # Each endpoint tries every delay cell and keeps the smallest that reaches
  # the margin, or else the largest that helps; a cell that leaves any
  # figure worse is undone. A chain grows by one cell a round.
  set delay_cells {}
  foreach master [expr {[env_var_exists_and_non_empty ECO_ROUTE_DELAY_CELLS] ? $::env(ECO_ROUTE_DELAY_CELLS) :
                        "HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R"}] {
    if {[eco_route::usable $master]} {
      lappend delay_cells $master
    }
  }
  utl::info FLW 877 "eco route: delay cells [join $delay_cells {, }]"
  if {[dict size $hold_ends] && ![llength $delay_cells]} {
    utl::error FLW 878 "eco route: no delay cell is usable (ECO_ROUTE_DELAY_CELLS, DONT_USE_CELLS)"
  }
  # Routing and extraction move a slack by a few ps either way (up to 4 ps
  # on gcd), so the repair aims over the margins that the check judges.
  set guard [expr {[env_var_exists_and_non_empty ECO_ROUTE_GUARD] ? $::env(ECO_ROUTE_GUARD) : 2.0}]
  set hold_aim [expr {$hold_margin + $guard}]
  set setup_aim [expr {$setup_margin + $guard}]
  set eco_route::inserted 0
  set added {}
  set rounds [expr {[env_var_exists_and_non_empty ECO_ROUTE_ROUNDS] ? $::env(ECO_ROUTE_ROUNDS) : 4}]
  set waiting [dict keys $hold_ends]
  for {set round 1} {$round <= $rounds && [llength $waiting]} {incr round} {
    set still {}
    foreach pin $waiting {
      set before [eco_route::slack $pin $hold_corner min]
      if {$before >= $hold_aim} {
        continue
      }
      if {![llength [get_pins -quiet $pin]]} {
        utl::warn FLW 879 "eco route: hold endpoint $pin is a port, left as it is"
        continue
      }
      set best ""
      foreach master $delay_cells {
        set record [eco_route::insert $pin $master]
        set after [eco_route::slack $pin $hold_corner min]
        set found [eco_route::worse $current [set timing [eco_route::measure]]]
        eco_route::remove $record
        if {[llength $found] || $after <= $before + 0.1} {
          continue
        }
        if {$best eq "" || ([lindex $best 1] < $hold_aim && $after > [lindex $best 1])
            || ($after >= $hold_aim && $after < [lindex $best 1])} {
          set best [list $master $after]
        }
      }
      if {$best eq ""} {
        utl::info FLW 880 "eco route: $pin at [eco_route::ps $before] ps, no delay cell without loss elsewhere"
        continue
      }
      set record [eco_route::insert $pin [lindex $best 0]]
      set current [eco_route::measure]
      lappend added [lindex $record 0]
      eco_record [list added [[lindex $record 0] getName] [lindex $best 0] $pin]
      utl::info FLW 881 "eco route: round $round $pin [eco_route::ps $before] -> [eco_route::ps [lindex $best 1]] ps with [lindex $best 0]"
      if {[lindex $best 1] < $hold_aim} {
        lappend still $pin
      }
    }
    set waiting $still
  }

  # setup: faster and larger cells, and repeaters on long stages
  # Each round reads the endpoint's worst path again, tries every move on
  # every cell of it and a repeater on every stage longer than
  # ECO_ROUTE_REPEATER_REACH um, and keeps the move that gains most without
  # loss elsewhere. A repeater's trial estimates the stage's nets from
  # placement, so its gain is read against the same estimate of the stage
  # without it. The fifth pass's setup misses sat on ld_valid's stages
  # across the north strip, up to 119 ps each with little slew
  # (runs/top-08-route.rst), which no resizing gains back.
  set resized {}
  set original_masters {}
  set repeaters {}
  set setup_guard [expr {[env_var_exists_and_non_empty ECO_ROUTE_SETUP_GUARD] ? $::env(ECO_ROUTE_SETUP_GUARD) : $guard}]
  set setup_aim [expr {$setup_margin + $setup_guard}]
  set setup_rounds [expr {[env_var_exists_and_non_empty ECO_ROUTE_SETUP_ROUNDS] ? $::env(ECO_ROUTE_SETUP_ROUNDS) : $rounds}]
  set reach [expr {[env_var_exists_and_non_empty ECO_ROUTE_REPEATER_REACH] ? $::env(ECO_ROUTE_REPEATER_REACH) : 0}]
  set repeater_cells {}
  foreach master [env_var_or_empty ECO_ROUTE_REPEATER_CELLS] {
    if {[eco_route::usable $master]} {
      lappend repeater_cells $master
    }
  }
  if {$reach > 0 && ![llength $repeater_cells]} {
    utl::error FLW 902 "eco route: ECO_ROUTE_REPEATER_REACH is set and no repeater cell is usable (ECO_ROUTE_REPEATER_CELLS)"
  }
  set eco_route::repeated 0
  set repeater_trials 0
  dict for {endpoint entry} $setup_ends {
    for {set round 1} {$round <= $setup_rounds} {incr round} {
      set before [eco_route::slack $endpoint $setup_corner max]
      if {$before >= $setup_aim} {
        break
      }
      set best ""
      set best_gain 0.1
      set best_slack $before
      set path [eco_route::stages $endpoint $setup_corner max]
      foreach stage $path {
        set driver_pin [get_pins -quiet [lindex $stage 0]]
        if {![llength $driver_pin]} {
          continue
        }
        set cell [get_cells -of_objects $driver_pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$inst isFixed]} {
          continue
        }
        set master [[$inst getMaster] getName]
        foreach move [eco_route::faster $master] {
          # A move that changes the footprint reroutes every net of the
          # cell, so it is left out on cells with a large net.
          if {![eco_route::same_footprint $master $move]} {
            set large 0
            foreach net [eco_route::signal_nets $inst] {
              if {[llength [$net getITerms]] > 24} {
                set large 1
              }
            }
            if {$large} {
              continue
            }
          }
          replace_cell $cell $move
          set after [eco_route::slack $endpoint $setup_corner max]
          set found [eco_route::worse $current [eco_route::measure]]
          replace_cell $cell $master
          if {![llength $found] && $after - $before > $best_gain} {
            set best [list resize $cell $inst $master $move]
            set best_gain [expr {$after - $before}]
            set best_slack $after
          }
        }
      }
      if {$reach > 0} {
        foreach stage $path {
          lassign $stage driver load
          if {![llength [get_pins -quiet $driver]] || ![llength [get_pins -quiet $load]]} {
            continue
          }
          set driver_iterm [sta::sta_to_db_pin [get_pins $driver]]
          set load_iterm [sta::sta_to_db_pin [get_pins $load]]
          if {[eco_route::distance [eco_route::location $driver_iterm] [eco_route::location $load_iterm]] < $reach
              || [[$driver_iterm getInst] isFixed] || [[[$driver_iterm getInst] getMaster] isBlock]} {
            continue
          }
          # the stage as the estimate reads it without a repeater
          eco_route::warm_up $load [lindex $repeater_cells 0]
          eco_route::estimate [list [get_pins $driver]]
          set current [eco_route::measure]
          set base [eco_route::slack $endpoint $setup_corner max]
          foreach master $repeater_cells {
            set record [eco_route::repeat $driver $load $master $reach]
            if {$record eq ""} {
              break
            }
            incr repeater_trials
            set after [eco_route::slack $endpoint $setup_corner max]
            set found [eco_route::worse $current [eco_route::measure]]
            eco_route::unrepeat $record
            if {![llength $found] && $after - $base > $best_gain} {
              set best [list repeat $driver $load $master]
              set best_gain [expr {$after - $base}]
              set best_slack $after
            }
          }
          set current [eco_route::measure]
        }
      }
      if {$best eq ""} {
        utl::info FLW 882 "eco route: setup $endpoint at [eco_route::ps $before] ps, no move without loss elsewhere"
        break
      }
      if {[lindex $best 0] eq "resize"} {
        lassign $best kind cell inst master move
        replace_cell $cell $move
        set current [eco_route::measure]
        if {![dict exists $original_masters [$inst getName]]} {
          dict set original_masters [$inst getName] $master
        }
        utl::info FLW 883 "eco route: setup round $round $endpoint [eco_route::ps $before] -> [eco_route::ps $best_slack] ps, [$inst getName] $master -> $move"
      } else {
        lassign $best kind driver load master
        set record [eco_route::repeat $driver $load $master $reach]
        set current [eco_route::measure]
        lappend repeaters [lindex $record 0]
        eco_record [list added [[lindex $record 0] getName] $master $load]
        utl::info FLW 883 "eco route: setup round $round $endpoint [eco_route::ps $before] -> [eco_route::ps [eco_route::slack $endpoint $setup_corner max]] ps, [[lindex $record 0] getName] $master between $driver and $load ([llength [lindex $record 3]] loads)"
      }
    }
  }
  # slew: larger drivers on the signal nets over their limit
  # Clock nets are left to the tree. A move is kept only if the count of
  # slew violations falls and no timing figure gets worse.
  # With ECO_ROUTE_SLEW_MARGIN set, the slew repair counts against the
  # limit ECO_ROUTE_SLEW_LIMIT (ps, the Liberty limit) less that many
  # percent, by a design-wide set_max_transition that is put back to the
  # limit after the repair. The route after this ECO routes every net again,
  # and in the sixth pass nets mended to just under the limit on the first
  # route's extraction read up to 19% over it on the new route
  # (runs/top-09-route.rst).
  set slew_margin [expr {[env_var_exists_and_non_empty ECO_ROUTE_SLEW_MARGIN] ? $::env(ECO_ROUTE_SLEW_MARGIN) : 0}]
  if {$slew_margin > 0} {
    if {![env_var_exists_and_non_empty ECO_ROUTE_SLEW_LIMIT]} {
      utl::error FLW 904 "eco route: ECO_ROUTE_SLEW_MARGIN is set and ECO_ROUTE_SLEW_LIMIT is not"
    }
    set slew_limit $::env(ECO_ROUTE_SLEW_LIMIT)
    set slew_target [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
    utl::info FLW 904 "eco route: [sta::max_slew_violation_count] slew violations at the limit, repair aims at [format %.1f $slew_target] ps ($slew_margin% under $slew_limit ps)"
    set_max_transition $slew_target [current_design]
    set current [eco_route::measure]
  }
  set slew_drivers [eco_route::slew_drivers]
  utl::info FLW 899 "eco route: [sta::max_slew_violation_count] slew violations, [dict size $slew_drivers] drivers to try"
  foreach name [dict keys $slew_drivers] {
    for {set round 1} {$round <= $rounds} {incr round} {
      set inst [[ord::get_db_block] findInst $name]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$inst isFixed]} {
        break
      }
      set cell [get_cells $name]
      set master [[$inst getMaster] getName]
      set before [sta::max_slew_violation_count]
      set best ""
      set best_count $before
      foreach move [eco_route::faster $master] {
        if {[eco_route::same_footprint $master $move]} {
          continue
        }
        replace_cell $cell $move
        set timing [eco_route::measure]
        set found [eco_route::worse $current $timing]
        replace_cell $cell $master
        if {![llength $found] && [dict get $timing slew] < $best_count} {
          set best $move
          set best_count [dict get $timing slew]
        }
      }
      if {$best eq ""} {
        break
      }
      replace_cell $cell $best
      set current [eco_route::measure]
      if {![dict exists $original_masters $name]} {
        dict set original_masters $name $master
      }
      utl::info FLW 899 "eco route: slew $name $master -> $best, violations $before -> $best_count"
    }
  }
  # slew: a repeater halfway to the far loads of a net still over its limit
  # The fifth pass's slew misses were long nets across the north strip
  # whose routed slew read about 1.9 times the placement estimate
  # (runs/top-08-route.rst), so the estimate cannot show the miss. A
  # repeater is kept where the far loads are over ECO_ROUTE_REPEATER_REACH
  # um from the driver, the estimated worst slew on the net's loads falls
  # by a fifth against the same estimate without it, and no timing figure
  # or electrical count gets worse.
  set slew_repeated 0
  if {$reach > 0} {
    foreach name [dict keys [eco_route::slew_drivers]] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set driver_iterm ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set driver_iterm $iterm
        }
      }
      if {$driver_iterm eq "" || [llength [[$driver_iterm getNet] getBTerms]]} {
        continue
      }
      set net [$driver_iterm getNet]
      set from [eco_route::location $driver_iterm]
      set far ""
      set far_distance 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set distance [eco_route::distance $from [eco_route::location $iterm]]
          if {$distance > $far_distance} {
            set far $iterm
            set far_distance $distance
          }
        }
      }
      if {$far eq "" || $far_distance < $reach} {
        continue
      }
      set driver [get_full_name [eco_route::pin_of $driver_iterm]]
      set load [get_full_name [eco_route::pin_of $far]]
      eco_route::warm_up $load [lindex $repeater_cells 0]
      eco_route::estimate [list [get_pins $driver]]
      set current [eco_route::measure]
      set base [eco_route::load_slew $net]
      set best ""
      set best_slew [expr {0.8 * $base}]
      foreach master $repeater_cells {
        set record [eco_route::repeat $driver $load $master $reach]
        if {$record eq ""} {
          break
        }
        set after [expr {max([eco_route::load_slew $net], [eco_route::load_slew [lindex $record 1]])}]
        set found [eco_route::worse $current [eco_route::measure]]
        eco_route::unrepeat $record
        if {![llength $found] && $after < $best_slew} {
          set best $master
          set best_slew $after
        }
      }
      if {$best eq ""} {
        utl::info FLW 903 "eco route: slew net [$net getName] ([format %.0f $far_distance] um), no repeater without loss elsewhere"
        set current [eco_route::measure]
        continue
      }
      set record [eco_route::repeat $driver $load $best $reach]
      set current [eco_route::measure]
      lappend repeaters [lindex $record 0]
      incr slew_repeated
      eco_record [list added [[lindex $record 0] getName] $best $load]
      utl::info FLW 903 "eco route: slew net [$net getName] ([format %.0f $far_distance] um) gets [[lindex $record 0] getName] $best for [llength [lindex $record 3]] loads, estimated load slew [eco_route::ps $base] -> [eco_route::ps $best_slew] ps"
    }
  }
  utl::info FLW 903 "eco route: $slew_repeated repeaters on slew nets"
  if {$slew_margin > 0} {
    utl::info FLW 904 "eco route: [sta::max_slew_violation_count] slew violations at [format %.1f $slew_target] ps after the repair"
    set_max_transition $slew_limit [current_design]
    set current [eco_route::measure]
  }
  eco_record [list slew [sta::max_slew_violation_count]]

  dict for {name master} $original_masters {
    set inst [[ord::get_db_block] findInst $name]
    if {![eco_route::same_footprint $master [[$inst getMaster] getName]]} {
      lappend resized $inst
    }
    eco_record [list resized $name $master [[$inst getMaster] getName]]
  }
  utl::info FLW 884 "eco route: [llength $added] delay cells and [llength $repeaters] repeaters added ($repeater_trials repeater trials), [llength $resized] cells resized, [expr {[dict size $original_masters] - [llength $resized]}] swapped to another threshold voltage"
  eco_time timing $start

  # legalize the new and resized cells alone
  set start [clock seconds]
  set changed [concat $clock_buffers $added $repeaters $resized]
  set moving {}
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  eco_time placement $start

  # new routes
  set start [clock seconds]
  set rerouted {}
  foreach inst $changed {
    foreach net [eco_route::signal_nets $inst] {
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 885 "eco route: [dict size $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${output}.rpt
  eco_time global_route $start

  # detailed route
  # On a database read from disk the router routes every net again from the
  # stored guides, so this costs about as much as the route stage itself.
  set start [clock seconds]
  set_propagated_clock [all_clocks]
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend arguments -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1

  # A pin that the router finds without access point stops it (DRT-1231),
  # also on nets that were not touched. Those nets lose their wires too and
  # the route starts again.
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\][^\n]*?\s(\S+/\S+)\s} $log]
    if {![llength $pins] || [incr attempts] > 3} {
      utl::error FLW 886 "eco route: detailed_route stopped: $message"
    }
    foreach {line pin} $pins {
      set separator [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 $separator-1]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin $separator+1 end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 886 "eco route: DRT-1231 on $pin, which has no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 887 "eco route: DRT-1231 on $pin, wires of [$net getName] destroyed"
    }
  }
  set violations [drt::detailed_route_num_drvs]

  # The router can end at 0 violations while its checker, run on the result,
  # finds corner-spacing markers on M2 and M3 (gcd and the held-wiring trial
  # of runs/top-07-route.rst). The nets of each marker that the input did not
  # have lose their wires and are routed again in this session.
  # In the routing session the router's own count is the check, as for the
  # route itself: its checker would read the guides again in that session.
  if {$step eq "repair"} {
    set baseline [eco_route::markers $::env(REPORTS_DIR)/${input}_markers.rpt]
  }
  for {set pass 1} {$step eq "repair" && $violations == 0} {incr pass} {
    set file $::env(REPORTS_DIR)/${output}_pass${pass}_markers.rpt
    drt::check_drc -output_file $file
    set new_markers [eco_route::fresh $baseline [eco_route::markers $file]]
    utl::info FLW 895 "eco route: checker pass $pass, [llength $new_markers] markers that the input did not have"
    if {![llength $new_markers] || $pass > 3} {
      break
    }
    set nets {}
    foreach marker $new_markers {
      foreach source [lindex $marker 1] {
        if {[regexp {^net:(.+)$} $source -> name] && [set net [[ord::get_db_block] findNet $name]] ne "NULL"
            && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          dict set nets $name $net
        }
      }
    }
    if {![dict size $nets]} {
      break
    }
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 896 "eco route: wires of [join [dict keys $nets] {, }] destroyed"
    detailed_route {*}$arguments
    set violations [drt::detailed_route_num_drvs]
  }
  eco_record [list violations $violations]
  utl::info FLW 888 "eco route: $violations router violations after the ECO route"
  eco_time detailed_route $start

  if {![design_is_routed]} {
    utl::error FLW 888 "eco route: unrouted nets are left"
  }
  if {$step eq "session"} {
    close $summary
    return
  }
  set start [clock seconds]
  write_db $::env(RESULTS_DIR)/$output.odb
  eco_time write $start
  close $summary
  exit
}

# check
load_design $output.odb $sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$output.spef
}
set failures {}

# the repair's record
set stream [open $summary_file]
set targets {}
set before {}
set violations ""
foreach line [split [string trimright [read $stream] \n] \n] {
  set fields [expr {[string is list $line] ? [llength $line] : 0}]
  switch -- [lindex $line 0]/$fields {
    time/3 - added/4 - resized/4 - slew/2 {}
    before/5 {
      dict set before [lindex $line 1] [lindex $line 2] [lrange $line 3 4]
    }
    target/6 {
      lappend targets [lrange $line 1 end]
    }
    violations/2 {
      set violations [lindex $line 1]
    }
    default {
      utl::error FLW 889 "eco route: line not understood in $summary_file: $line"
    }
  }
}
close $stream
if {![string is integer -strict $violations] || ![dict size $before]} {
  utl::error FLW 889 "eco route: $summary_file has no router count or no timing, the repair did not finish"
}
if {$violations > 0} {
  lappend failures "$violations router violations"
}

# markers of the output against those of the input
set new_markers [eco_route::fresh [eco_route::markers $::env(REPORTS_DIR)/${input}_markers.rpt] \
                   [eco_route::markers $::env(REPORTS_DIR)/${output}_markers.rpt]]
foreach marker $new_markers {
  utl::warn FLW 890 "eco route: new marker [lindex $marker 0 0] on [lindex $marker 0 1] at [lindex $marker 0 2]"
}
utl::info FLW 891 "eco route: router's checker [eco_route::count $::env(REPORTS_DIR)/${input}_markers.rpt] markers on $input.odb, [eco_route::count $::env(REPORTS_DIR)/${output}_markers.rpt] on $output.odb, [llength $new_markers] new"
if {[llength $new_markers]} {
  lappend failures "[llength $new_markers] new markers"
}

# targets and figures on the extracted output
set still 0
foreach target $targets {
  lassign $target kind pin corner margin slack
  set side [dict get {hold min setup max} $kind]
  set after [eco_route::slack $pin $corner $side]
  utl::info FLW 892 "eco route: $kind $pin at $corner $slack -> [eco_route::ps $after] ps (margin $margin)"
  if {$after < $margin} {
    incr still
  }
}
if {$still} {
  lappend failures "$still of [llength $targets] target endpoints under their margin"
}
set after [eco_route::measure]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    lassign [dict get $before $corner $side] wns tns
    set now_wns [dict get $after $corner $side wns]
    set now_tns [dict get $after $corner $side tns]
    utl::info FLW 893 [format "eco route: %s %s worst %s -> %s ps, total %s -> %s ps" \
      [dict get {max setup min hold} $side] $corner $wns [eco_route::ps $now_wns] $tns [eco_route::ps $now_tns]]
    # Rerouting moves every net a little, so a figure that missed before
    # may move either way and is only reported; one that met may not miss.
    if {$now_wns < 0 && ($wns eq "inf" || $wns >= 0)} {
      lappend failures "[dict get {max setup min hold} $side] at $corner missed, met before"
    } elseif {$now_wns < 0 && $now_wns < $wns - 0.05} {
      utl::warn FLW 897 "eco route: [dict get {max setup min hold} $side] at $corner missed before and is worse"
    }
  }
}

if {[llength $failures]} {
  utl::error FLW 894 "eco route: check failed: [join $failures {; }]"
}
utl::info FLW 894 "eco route: check passed, $output.odb"
