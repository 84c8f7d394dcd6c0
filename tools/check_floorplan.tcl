source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The latest layout of the tile, or the .odb or .def in CHECK_INPUT.
set input ""
foreach stage {6_final 5_route 3_place} {
  if {$input eq "" && [file exists $::env(RESULTS_DIR)/$stage.odb]} {
    set input $::env(RESULTS_DIR)/$stage.odb
  }
}
if {[info exists ::env(CHECK_INPUT)]} {
  set input $::env(CHECK_INPUT)
}
if {[file extension $input] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
read_sdc $::env(LUNDY_ROOT)/constraints/lundy_tile.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {name ok text} {
  global failures
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc area_of {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# outline
set aspect [expr {double([$die dy]) / [$die dx]}]
set wanted [expr $::env(TILE_ASPECT)]
judge outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs($aspect / $wanted - 1) < 0.1}] \
  "die [um [$die dx]] x [um [$die dy]] um at the origin, height over width [format %.3f $aspect] (plan [format %.3f $wanted])"
set grid_x [expr {round(0.432 * $dbu)}]
set grid_y [expr {round(2.16 * $dbu)}]
judge grid [expr {[$die dx] % $grid_x == 0 && [$die dy] % $grid_y == 0}] \
  "die on the 0.432 x 2.16 um grid of sites, rows and tracks"
set margin [expr {round($::env(TILE_MARGIN) * $dbu)}]
judge core [expr {[$core xMin] == $margin && [$core yMin] == $margin \
  && [$die xMax] - [$core xMax] == $margin && [$die yMax] - [$core yMax] == $margin}] \
  "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]], margin [um $margin] um"

# utilization: every cell but fill and decap over the core
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set fill $::env(FILL_CELLS)
set cell_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$routed} {
  judge utilization [expr {$utilization >= 50.0 && $utilization <= 54.0}] \
    "routed [format %.1f $utilization]% (50 to 54%)"
} else {
  set estimate [expr {$utilization * $::env(TILE_GROWTH)}]
  judge utilization [expr {$estimate >= 50.0 && $estimate <= 54.0}] \
    "placed [format %.1f $utilization]%, routed estimate [format %.1f $estimate]% with the flow's growth of $::env(TILE_GROWTH) (50 to 54%)"
}

# keep-outs
judge keep-out [expr {[llength $outside] == 0}] \
  "[llength $outside] cells outside the core[expr {[llength $outside] ? ", for example [lrange $outside 0 2]" : ""}]"

# Port registers stand in fenced strips along their edges. Besides them a
# strip may hold taps, and fill and decap once routed, which are told apart by
# their masters. Any other cell that overlaps a strip counts, fixed or not.
set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
proc physical_only {master} {
  global physical
  if {[$master getName] ni $physical && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
  }
  set astray 0
  set fillers 0
  set intruders {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[dict exists $members [$inst getName]]} {
      incr astray [expr {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] \
        || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]}]
    } elseif {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] \
        && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      if {[physical_only [$inst getMaster]]} {
        incr fillers
      } else {
        lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  set text "[$region getName]: [dict size $members] port registers, $astray outside, $fillers taps, fill and decap"
  append text ", [llength $intruders] others inside[expr {[llength $intruders] ? " [lrange $intruders 0 2]" : ""}]"
  lappend fences $text
  if {[dict size $members] == 0 || $astray || [llength $intruders]} {
    set fence_fault 1
  }
}
judge port-registers [expr {[llength $fences] == 2 && ![info exists fence_fault]}] [join $fences "; "]

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [$box xMin] [$box xMax]
      }
    }
  }
}
set spacing [expr {round(0.024 * $dbu)}]
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  foreach {low high} $straps {
    if {[$box xMax] + $spacing > $low && [$box xMin] - $spacing < $high} {
      lappend crowded [$bterm getName]
    }
  }
}
judge pin-keep-out [expr {[llength $crowded] == 0}] \
  "[llength $crowded] signal pins closer than [um $spacing] um to an M5 strap[expr {[llength $crowded] ? ": [lrange $crowded 0 4]" : ""}]"

# pin sides
set north {clk rst_n bc_valid bc_ctrl bc_const scan_en scan_in}
set south {ld_valid ld_reg ld_wmask ld_data ex_valid ex_data scan_out}
set misplaced {}
set layers {}
set xs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set port [regsub {\[[0-9]+\]$} $name ""]
  set box [$bterm getBBox]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  if {$port in $north} {
    set edge [expr {[$box yMax] == [$die yMax]}]
  } elseif {$port in $south} {
    set edge [expr {[$box yMin] == [$die yMin]}]
  } else {
    set edge 0
  }
  if {!$edge} {
    lappend misplaced "$name at [um [$box xMin]] [um [$box yMin]]"
  }
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    lappend xs [list [$box xMin] [$box yMin] $name]
  }
}
judge pin-sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] ports off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
judge pin-layers [expr {[llength [dict keys $layers]] > 0 && [llength [lsearch -all -inline -not -regexp [dict keys $layers] {^M[45]$}]] == 0}] \
  "signal pins on [lsort [dict keys $layers]] (M4 and M5 allowed)"

set clk [[$block findBTerm clk] getBBox]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
judge clock-pin [expr {abs(([$clk xMin] + [$clk xMax]) / 2 - $centre) <= round(0.5 * $dbu)}] \
  "clk at x [um [$clk xMin]] um, centre of the north edge [um $centre] um"

set close {}
set previous {}
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $xs]] {
  if {$previous ne "" && [lindex $pin 1] == [lindex $previous 1] && [lindex $pin 0] - [lindex $previous 0] < round(0.096 * $dbu)} {
    lappend close "[lindex $previous 2] [lindex $pin 2]"
  }
  set previous $pin
}
judge pin-pitch [expr {[llength $close] == 0}] \
  "[llength $close] neighbouring pins closer than two M5 tracks[expr {[llength $close] ? ": [lrange $close 0 2]" : ""}]"

# orientation
set rows_ok 1
set row_orient {}
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] [$row getOrient]}]]
for {set i 0} {$i < [llength $rows]} {incr i} {
  set orient [lindex $rows $i 1]
  if {$orient ne [expr {$i % 2 ? "MX" : "R0"}]} {
    set rows_ok 0
  }
  dict set row_orient [lindex $rows $i 0] $orient
}
set flipped {}
foreach inst [$block getInsts] {
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $row_orient $y]} {
    continue
  }
  set allowed [expr {[dict get $row_orient $y] eq "R0" ? {R0 MY} : {MX R180}}]
  if {[$inst getOrient] ni $allowed} {
    lappend flipped [$inst getName]
  }
}
judge orientation [expr {$rows_ok && [llength $flipped] == 0}] \
  "[llength $rows] rows alternating R0 and MX from the south, [llength $flipped] cells against their row"

# scan chains
# A chain is traced from scan_in[i] through buffers and inverters to one SI pin,
# from that flop's QN to the next SI, and so on to scan_out[i].
proc passes {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [$inst findITerm SI] eq "NULL"}
}

# the flops whose given pin a net reaches, and the output ports
proc reach {net pin} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin && [$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
      } elseif {[passes $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  list $flops $ports
}

set scan_flops {}
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  } else {
    lappend plain [$inst getName]
  }
}
judge scan-flops [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain] flops without scan"

set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

set lengths {}
set broken {}
set mixed {}
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set clocks {}
  set end ""
  while {$net ne "NULL"} {
    lassign [reach $net SI] flops outputs
    set outputs [lsearch -all -inline -glob $outputs {scan_out*}]
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      if {[dict get $scan_flops [$flop getName]]} {
        lappend broken "chain $i meets [$flop getName] twice"
        break
      }
      dict set scan_flops [$flop getName] 1
      incr length
      foreach clock [expr {[dict exists $clock_of [$flop getName]] ? [dict get $clock_of [$flop getName]] : "none"}] {
        dict set clocks $clock 1
      }
      set net [[$flop findITerm QN] getNet]
    } else {
      if {[llength $flops] > 1} {
        lappend broken "chain $i forks into [llength $flops] flops"
      }
      set end $outputs
      break
    }
  }
  if {$end ne [list "scan_out\[$i\]"]} {
    lappend broken "chain $i ends at [join $end] after $length flops"
  }
  if {[dict size $clocks] != 1} {
    lappend mixed "chain $i: [dict keys $clocks]"
  }
  lappend lengths $length
}
set loose [lmap {name seen} $scan_flops {if {$seen} continue; set name}]
set longest [tcl::mathfunc::max 0 {*}$lengths]
judge scan-chains [expr {[llength $lengths] == $::env(TILE_SCAN_CHAINS) && [llength $broken] == 0}] \
  "[llength $lengths] chains of $::env(TILE_SCAN_CHAINS), from scan_in\[i\] to scan_out\[i\][expr {[llength $broken] ? ": [lrange $broken 0 2]" : ""}]"
judge scan-length [expr {$longest > 0 && $longest <= $::env(TILE_SCAN_MAX_LENGTH)}] \
  "lengths $lengths (at most $::env(TILE_SCAN_MAX_LENGTH))"
judge scan-cover [expr {[llength $loose] == 0}] \
  "[llength $loose] scan flops in no chain[expr {[llength $loose] ? ", for example [lrange $loose 0 2]" : ""}]"
judge scan-clock [expr {[llength $mixed] == 0}] \
  "each chain on one clock[expr {[llength $mixed] ? ": [lrange $mixed 0 2]" : ""}]"

set enabled [lindex [reach [[$block findBTerm scan_en] getNet] SE] 0]
judge scan-enable [expr {[llength $enabled] == [dict size $scan_flops]}] \
  "scan_en reaches [llength $enabled] of [dict size $scan_flops] SE pins"

# routing layers
set top [[ord::get_db_tech] findLayer M5]
set max_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
judge routing-setting [expr {[$max_layer getRoutingLevel] <= [$top getRoutingLevel]}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) (M5 at most)"

set high {}
set routed_high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        dict set high [$net getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
      dict set routed_high [$net getName] 1
    }
  }
}
judge routing-layers [expr {[dict size $high] == 0 && [dict size $routed_high] == 0}] \
  "[dict size $high] supply nets and [dict size $routed_high] routed nets above M5[expr {$routed ? "" : " (not routed yet)"}]"

set supply_ok 1
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    set supply_ok 0
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      dict set supply_layers [[$shape getTechLayer] getName] 1
    }
  }
}
judge power-pins [expr {$supply_ok && [dict keys $supply_layers] eq "M5"}] \
  "VDD and VSS pins on [dict keys $supply_layers] (M5 only)"

if {$failures} {
  puts "check_floorplan: $failures checks failed on $input"
  exit 1
}
puts "check_floorplan: all checks passed on $input"
