source [file join [file dirname [file normalize [info script]]] clock_latency.tcl]

set tolerance 0.02
set rounding 0.001
set corners {SS TT FF}
set design $::env(VIEWS_DESIGN)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc rise_fall {transition} {
  return [expr {$transition in {^ rise} ? "rise" : "fall"}]
}

proc keep_largest {name key value} {
  upvar $name found
  if {![dict exists $found $key] || [dict get $found $key] < $value} {
    dict set found $key $value
  }
}

# A warning while reading parasitics or constraints fails the check.
proc read_clean {command path} {
  sta::redirect_string_begin
  set failed [catch {{*}$command $path} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    fail $error
  }
  if {[regexp {\[(WARNING|ERROR) } $messages]} {
    fail "warnings while reading $path"
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# pin plans
# Each port goes to {edge layer}. The top has its issue port on the north
# edge, its clocks, resets, scan enable and AHB-Lite slave on the west, and
# every other port on the south. The tile takes the broadcast from the north.
proc planned_edge {design name} {
  set base [regsub {\[\d+\]$} $name ""]
  switch -- $design {
    lundy_alu {
      if {[string match iss_* $base]} {
        return {north M5}
      }
      if {$base in {clk hclk hresetn rst_n scan_en hsel haddr htrans hwrite hsize hburst hprot hwdata hready hreadyout hresp hrdata}} {
        return {west M4}
      }
      return {south M5}
    }
    lundy_tile {
      if {$base in {clk scan_in scan_en rst_n bc_valid bc_ctrl bc_const}} {
        return {north M5}
      }
      return {south M5}
    }
  }
  fail "no pin plan for $design"
}

proc supply_layer {design} {
  if {![dict exists {lundy_alu M9 lundy_tile M5} $design]} {
    fail "no supply layer for $design"
  }
  return [dict get {lundy_alu M9 lundy_tile M5} $design]
}

# corner, clock and edge that launched a path, from its tag; empty for a
# clock the design does not define, such as the unclocked inputs' own
proc tag_clock {path clocks} {
  if {![regexp {^\d+ (\S+) [v^](?:min|max) (.+?) ([v^])(?: |$)} [$path tag] -> corner clock mark]} {
    fail "unparsed path tag: [$path tag]"
  }
  if {$clock ni $clocks} {
    return {}
  }
  return [list $corner $clock [rise_fall $mark]]
}

# latest clock-to-output of every output at each corner, as
# write_timing_model takes it
proc output_delays {outputs clocks} {
  sta::worst_slack_cmd max
  set found {}
  foreach port $outputs {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        set launch [tag_clock $path $clocks]
        if {![llength $launch]} continue
        lassign $launch corner clock clock_rf
        set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_rf]}]
        set arcs [expr {[dict exists $found $corner] ? [dict get $found $corner] : {}}]
        keep_largest arcs [list output $name $clock $clock_rf $rf] [ps $delay]
        dict set found $corner $arcs
      }
      $paths finish
    }
  }
  return $found
}

proc reference {} {
  global corners design
  suppress_message STA 1212
  suppress_message ORD 2056

  set corner $::env(VIEWS_CORNER)
  set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  foreach library [concat $::env($libraries) $::env(VIEWS_MACRO_LIBS)] {
    read_liberty $library
  }
  read_db $::env(VIEWS_ODB)
  read_clean read_spef $::env(VIEWS_SPEF)

  # The ports are timed as write_timing_model times them, with no driving
  # cell, load or derate and every input unclocked at time 0. The input
  # delays are left out of the constraints rather than unset, because
  # OpenSTA crashes after an input delay with a reference pin is removed.
  set constraints [read_text $::env(VIEWS_SDC)]
  regsub -all -line {^\s*(set_driving_cell|set_input_delay)\s.*$} $constraints "" constraints
  set reference_sdc $::env(OBJECTS_DIR)/reference_[string tolower $corner].sdc
  write_text $reference_sdc $constraints
  set ::clock_tree_built 1
  source $reference_sdc
  set_propagated_clock [all_clocks]
  unset_timing_derate
  set_load 0 [all_outputs]

  set lines {}
  set clocks {}
  set clock_ports {}
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lappend clocks [get_name $clock]
    lappend clock_ports $port
    lappend lines [format "clock %s %s %.5f" [get_name $clock] $port [ps [$clock period]]]
  }

  # the clock-tree arcs: latency from each clock port to the registers,
  # the tiles' internal latency included (tools/clock_latency.tcl)
  foreach clock $clocks {
    set latency [clock_latency $clock]
    foreach rf {rise fall} {
      lassign [dict get $latency $rf] min max
      lappend lines [format "tree %s %s min %.5f" $clock $rf $min] [format "tree %s %s max %.5f" $clock $rf $max]
    }
  }

  set delays [output_delays [all_outputs] $clocks]
  if {[dict size $delays] > 1} {
    fail "paths of several corners: [dict keys $delays]"
  }
  set found [lindex $delays 1]

  # setup and hold: the data delay less the capture clock's latency plus
  # the check, and its reverse for hold, the largest over the registers
  set ::sta_input_port_default_clock 1
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 4] {
        if {[string first / [get_full_name [$end pin]]] < 0} {
          fail "path from $name to the port [get_full_name [$end pin]] is not compared"
        }
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set check setup
          set margin [expr {$data - $latency + [$end margin]}]
        } else {
          set check hold
          set margin [expr {$latency - $data + [$end margin]}]
        }
        set key [list $check $name [get_name [$end target_clk]] [rise_fall [$edge transition]] $rf]
        keep_largest found $key [ps $margin]
      }
    }
  }

  dict for {key value} $found {
    lappend lines [format "%s %.5f" [join $key] $value]
  }
  lappend lines "end [dict size $found]"
  write_text $::env(VIEWS_REFERENCE) "[join $lines \n]\n"
  puts "reference $corner: [dict size $found] arcs"
}

# ports of the netlist's top module, {name direction msb lsb} in order
proc netlist_ports {path top} {
  set text [read_text $path]
  if {![regexp "(?:^|\n)module $top \\((\[^)\]*)\\);" $text -> header]} {
    fail "$path: no module $top"
  }
  set listed [lmap name [split $header ,] {string trim $name}]
  set start [string first "module $top (" $text]
  set body [string range $text $start [string first endmodule $text $start]]
  set ports {}
  set number 0
  foreach line [split $body \n] {
    incr number
    if {![regexp {^\s*(input|output|inout)\M} $line]} continue
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);\s*$} $line -> direction msb lsb name]} {
      fail "$path: unparsed line $number of $top: $line"
    }
    lappend ports [list $name $direction $msb $lsb]
  }
  if {[llength $ports] != [llength $listed] || [lsort [lmap port $ports {lindex $port 0}]] ne [lsort $listed]} {
    fail "$path: $top lists [llength $listed] ports and declares [llength $ports]"
  }
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
      lappend bits $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}

proc read_reference {path} {
  set clocks {}
  set arcs {}
  set trees {}
  set ended 0
  foreach line [split [string trim [read_text $path]] \n] {
    if {$ended} {
      fail "$path: line after the closing count: $line"
    } elseif {[regexp {^clock (\S+) (\S+) ([-0-9.]+)$} $line -> name port period]} {
      dict set clocks $name [list $port $period]
    } elseif {[regexp {^tree (\S+) (rise|fall) (min|max) ([-0-9.]+)$} $line -> clock rf side value]} {
      dict set trees [list tree $clock $rf $side] $value
    } elseif {[regexp {^(setup|hold|output) (\S+) (\S+) (rise|fall) (rise|fall) ([-0-9.]+)$} $line -> check port clock clock_rf rf value]} {
      dict set arcs [list $check $port $clock $clock_rf $rf] $value
    } elseif {[regexp {^end (\d+)$} $line -> count] && $count == [dict size $arcs]} {
      set ended 1
    } else {
      fail "$path: unparsed line: $line"
    }
  }
  if {!$ended} {
    fail "$path: no closing count"
  }
  dict for {name clock} $clocks {
    foreach rf {rise fall} {
      foreach side {min max} {
        if {![dict exists $trees [list tree $name $rf $side]]} {
          fail "$path: no $side clock-tree latency of $name ($rf)"
        }
      }
    }
  }
  return [list $clocks $arcs $trees]
}

proc check_lef {lef bits} {
  global design
  set problems 0
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$lef: no macro $design"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set supply [supply_layer $design]

  set signal_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getSigType] $name
      set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
      if {$layers ne $supply} {
        puts "LEF power pin $name on [expr {[llength $layers] ? [join $layers] : "no layer"}], not on $supply alone"
        incr problems
      }
      continue
    }
    dict set signal_pins $name $boxes
  }
  foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} {
      puts "LEF has no $type pin"
      incr problems
    }
  }

  foreach {name direction} $bits {
    if {![dict exists $signal_pins $name]} {
      puts "missing LEF pin $name"
      incr problems
      continue
    }
    lassign [planned_edge $design $name] edge layer
    set boxes [dict get $signal_pins $name]
    if {![llength $boxes]} {
      puts "LEF pin $name has no shape"
      incr problems
    }
    foreach box $boxes {
      lassign $box box_layer x0 y0 x1 y1
      set touches [dict get [dict create north [expr {$y1 == $height}] south [expr {$y0 == 0}] west [expr {$x0 == 0}]] $edge]
      if {$box_layer ne $layer || !$touches} {
        puts "LEF pin $name on $box_layer at ($x0 $y0 $x1 $y1), planned on the $edge edge on $layer"
        incr problems
      }
    }
    dict unset signal_pins $name
  }
  foreach name [dict keys $signal_pins] {
    puts "LEF pin $name is not a port of the netlist"
    incr problems
  }
  return [list $problems $width $height [dict values $supplies]]
}

proc check_liberty {libraries bits supplies} {
  global corners design
  set problems 0
  define_corners {*}$corners
  foreach corner $corners path $libraries {
    read_liberty -corner $corner $path
    set library ${design}_[string tolower $corner]
    if {![llength [get_lib_cells -quiet $library/$design]]} {
      fail "$path: no cell $design in library $library"
    }
    set named {}
    foreach pin [get_lib_pins $library/$design/*] {
      dict set named [get_full_name $pin] 1
    }
    foreach {name direction} $bits {
      if {![llength [get_lib_pins -quiet $library/$design/$name]]} {
        puts "missing Liberty pin $name in $path"
        incr problems
      }
      dict unset named $name
      dict unset named [regsub {\[\d+\]$} $name ""]
    }
    foreach name [dict keys $named] {
      if {$name in $supplies} continue
      puts "Liberty pin $name of $path is not a port of the netlist"
      incr problems
    }
  }
  return $problems
}

proc views {} {
  global corners design tolerance rounding
  suppress_message STA 1212

  set dir $::env(VIEWS_DIR)
  set lef $dir/$design.lef
  set netlist $::env(VIEWS_NETLIST)
  set libraries [lmap corner $corners {string cat $dir/${design}_[string tolower $corner].lib}]
  set references [lmap corner $corners {string cat $::env(VIEWS_REFERENCES)/reference_[string tolower $corner].txt}]
  foreach path [concat $::env(VIEWS_TECH_LEF) $lef $netlist $libraries $references] {
    if {![file isfile $path]} {
      fail "missing file $path"
    }
  }

  set ports [netlist_ports $netlist $design]
  set bits [port_bits $ports]
  lassign [check_lef $lef $bits] problems width height supplies
  incr problems [check_liberty $libraries $bits $supplies]
  if {$problems} {
    fail "$problems problems with the pins of the views in $dir"
  }

  # the macro alone in a die of its own, every port brought out
  set wrapper $::env(VIEWS_WORK)/${design}_check.v
  file mkdir $::env(VIEWS_WORK)
  set declarations {}
  set connections {}
  foreach port $ports {
    lassign $port name direction msb lsb
    lappend declarations "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    lappend connections "    .$name\($name\)"
  }
  set lines [list "module ${design}_check ([join [lmap port $ports {lindex $port 0}] {, }]);"]
  lappend lines {*}$declarations "  $design u_macro (" [join $connections ",\n"] "  );" endmodule
  write_text $wrapper "[join $lines \n]\n"
  read_verilog $wrapper
  link_design ${design}_check

  set block [ord::get_db_block]
  set margin [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  $block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  set instance [$block findInst u_macro]
  $instance setLocation $margin $margin
  $instance setPlacementStatus FIRM

  lassign [read_reference [lindex $references 0]] clocks
  set clock_ports {}
  dict for {name clock} $clocks {
    lassign $clock port period
    create_clock -name $name -period $period [get_ports $port]
    lappend clock_ports $port
  }

  # With an ideal clock the timer takes the latency at the model's own
  # registers, and subtracts the view's clock tree path from every
  # clock-to-output arc, so the clocks are propagated.
  set_propagated_clock [all_clocks]
  set outputs [lmap {name direction} $bits {expr {$direction eq "output" ? $name : [continue]}}]
  set inputs [lmap {name direction} $bits {expr {$direction eq "input" && $name ni $clock_ports ? $name : [continue]}}]
  foreach name $outputs {
    foreach clock [dict keys $clocks] {
      set_output_delay 0 -clock $clock -add_delay [get_ports $name]
    }
  }

  # outputs first, while no input has an arrival
  set found [output_delays [get_ports $outputs] [dict keys $clocks]]

  foreach name $inputs {
    foreach clock [dict keys $clocks] {
      set_input_delay 0 -clock $clock -add_delay [get_ports $name]
    }
  }
  foreach corner $corners {
    set arcs [expr {[dict exists $found $corner] ? [dict get $found $corner] : {}}]
    foreach name $inputs {
      foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_to [get_pins u_macro/$name] -path_delay min_max -corner $corner \
            -group_path_count 100000 -endpoint_path_count 100] {
          set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
          set key [list $check $name [get_name [$end target_clk]] [rise_fall [[$end target_clk_edge] transition]] $rf]
          keep_largest arcs $key [ps [$end margin]]
        }
      }
    }
    dict set found $corner $arcs
  }

  # compare
  set compared 0
  set trees_compared 0
  foreach corner $corners path $references {
    lassign [read_reference $path] clocks expected trees
    # The clock-tree arcs are read from the Liberty text: in a session
    # with the three corners, report_clock_latency took the macro's
    # internal latency from the first corner's library at every corner.
    set liberty [read_text [lindex $libraries [lsearch $corners $corner]]]
    dict for {clock entry} $clocks {
      if {[catch {liberty_clock_tree $liberty [lindex $entry 0]} tree]} {
        puts "$corner tree $clock: $tree"
        incr problems
        continue
      }
      foreach rf {rise fall} {
        foreach side {min max} index {0 1} {
          set value [dict get $trees [list tree $clock $rf $side]]
          set seen [lindex [dict get $tree $rf] $index]
          if {abs($seen - $value) > $tolerance * abs($value) + $rounding} {
            puts [format "%s tree %s %s %s: view %.3f, reference %.3f" $corner $clock $rf $side $seen $value]
            incr problems
          }
          incr trees_compared
        }
      }
    }
    set arcs [dict get $found $corner]
    set worst 0.0
    dict for {key value} $expected {
      if {![dict exists $arcs $key]} {
        puts "$corner [join $key]: no arc in the view, reference $value"
        incr problems
        continue
      }
      set seen [dict get $arcs $key]
      set off [expr {abs($seen - $value)}]
      if {$off > $tolerance * abs($value) + $rounding} {
        puts [format "%s %s: view %.3f, reference %.3f (%.2f%%)" $corner [join $key] $seen $value \
          [expr {100.0 * $off / max(abs($value), $rounding)}]]
        incr problems
      }
      if {abs($value) > 1.0} {
        set worst [expr {max($worst, $off / abs($value))}]
      }
      dict unset arcs $key
      incr compared
    }
    dict for {key value} $arcs {
      puts "$corner [join $key]: arc in the view without a reference"
      incr problems
    }
    puts [format "%s: %d arcs, largest difference %.4f%% where the reference exceeds 1 ps" $corner [dict size $expected] [expr {100 * $worst}]]
  }

  set timed {}
  foreach corner $corners {
    foreach key [dict keys [dict get $found $corner]] {
      dict set timed [lindex $key 1] 1
    }
  }
  set untimed [lmap {name direction} $bits {expr {[dict exists $timed $name] || $name in $clock_ports ? [continue] : $name}}]
  if {[llength $untimed]} {
    puts "note: no arc at [llength $untimed] ports: [join $untimed]"
  }
  if {!$compared} {
    fail "no arc compared"
  }
  if {$problems} {
    fail "$problems problems with the views in $dir"
  }
  puts "PASS: [expr {[llength $bits] / 2}] ports with LEF and Liberty pins, $compared arcs and $trees_compared clock-tree latencies within [expr {100 * $tolerance}]% of the routed database"
}

# The SDC is read into a session that has only the netlist and the
# libraries, so a procedure or variable of the writing session fails it.
proc sdc {} {
  global design
  suppress_message STA 1212
  suppress_message ORD 2056

  set path $::env(VIEWS_SDC)
  if {![file isfile $path]} {
    fail "missing file $path"
  }

  foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(VIEWS_MACRO_LIBS)] {
    read_liberty $library
  }
  # The design's own additions to the platform's LEF list point into its
  # build, so the macros' LEFs are named here instead.
  set platform_lefs [lsearch -all -inline -glob $::env(ADDITIONAL_LEFS) $::env(PLATFORM_DIR)/*]
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $platform_lefs $::env(VIEWS_MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $design
  read_clean read_sdc $path

  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {![llength $clocks]} {
    fail "$path defines no clock"
  }
  puts "PASS: $path read alone, clocks [join $clocks]"
}

# The written SDC is timed on the routed database in a fresh session, so its
# worst slacks must equal those of the project's SDC.
proc slack {} {
  global corners
  suppress_message STA 1212
  suppress_message ORD 2056

  define_corners {*}$corners
  foreach corner $corners {
    set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
    foreach library [concat $::env($libraries) $::env(VIEWS_MACRO_LIBS_$corner)] {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(VIEWS_ODB)
  foreach corner $corners {
    read_clean [list read_spef -corner $corner] $::env(VIEWS_SPEF_$corner)
  }
  read_clean read_sdc $::env(VIEWS_SDC)

  set problems 0
  set count 0
  foreach line [split [string trim [read_text $::env(VIEWS_SLACKS)]] \n] {
    if {![regexp {^(SS|TT|FF) (max|min) ([-0-9.]+)$} $line -> corner min_max expected]} {
      fail "$::env(VIEWS_SLACKS): unparsed line: $line"
    }
    set seen [sta::worst_slack -$min_max -corner $corner]
    puts [format "%s %s slack %.4f, with the project's SDC %.4f" $corner $min_max $seen $expected]
    if {abs($seen - $expected) > 0.01} {
      incr problems
    }
    incr count
  }
  if {$count != 2 * [llength $corners]} {
    fail "$::env(VIEWS_SLACKS) holds $count slacks"
  }
  if {$problems} {
    fail "$problems slacks differ with $::env(VIEWS_SDC)"
  }
  puts "PASS: $::env(VIEWS_SDC) times the routed database as the project's SDC does"
}

if {[catch {
  switch -- $::env(VIEWS_STEP) {
    reference { reference }
    views { views }
    sdc { sdc }
    slack { slack }
    default { fail "VIEWS_STEP must be reference, views, sdc or slack" }
  }
} message]} {
  fail "$message\n$::errorInfo"
}
