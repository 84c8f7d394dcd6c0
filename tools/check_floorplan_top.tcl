source $::env(SCRIPTS_DIR)/util.tcl

# The latest layout of the top, or the .odb or .def in CHECK_INPUT.
set input ""
foreach stage {6_final 5_route 3_place 2_floorplan} {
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
puts "checking $input"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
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
    return [expr {double($value) / $dbu}]
}

proc pretty {value} {
    return [format %.3f [um $value]]
}

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs($ratio / $::env(ALU_ASPECT) - 1) < 0.005}] \
    "die [pretty [$die dx]] x [pretty [$die dy]] um at the origin, ratio [format %.4f $ratio] (plan $::env(ALU_ASPECT):1)"

# tiles: one row, lane order west to east, all R0
set tiles {}
set problems {}
for {set lane 0} {$lane < $::env(ALU_TILES)} {incr lane} {
    set tile [$block findInst u_tile_$lane]
    if {$tile eq "NULL" || [[$tile getMaster] getName] ne "lundy_tile"} {
        lappend problems "u_tile_$lane missing"
        continue
    }
    if {[$tile getOrient] ne "R0"} {
        lappend problems "u_tile_$lane in [$tile getOrient]"
    }
    if {![$tile isFixed] && [$tile getPlacementStatus] ne "PLACED"} {
        lappend problems "u_tile_$lane not placed"
    }
    lappend tiles [$tile getBBox]
}
set first [lindex $tiles 0]
for {set lane 1} {$lane < [llength $tiles]} {incr lane} {
    set box [lindex $tiles $lane]
    set west [lindex $tiles [expr {$lane - 1}]]
    if {[$box yMin] != [$first yMin]} {
        lappend problems "u_tile_$lane out of the row"
    }
    if {[$box xMin] <= [$west xMin]} {
        lappend problems "u_tile_$lane not east of u_tile_[expr {$lane - 1}]"
    }
}
judge tiles [expr {![llength $problems] && [llength $tiles] == $::env(ALU_TILES)}] \
    "[llength $tiles] tiles of [pretty [[lindex $tiles 0] getDX]] x [pretty [[lindex $tiles 0] getDY]] um in one row, R0, lane order west to east [join $problems {, }]"

# channels: 4 to 10 um, no row and no cell inside
set widths {}
set blocked 1
set intruders {}
for {set lane 1} {$lane < [llength $tiles]} {incr lane} {
    set west [lindex $tiles [expr {$lane - 1}]]
    set east [lindex $tiles $lane]
    set x0 [$west xMax]
    set x1 [$east xMin]
    lappend widths [um [expr {$x1 - $x0}]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < [$east yMax] && [$box yMax] > [$east yMin]} {
            set blocked 0
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set lane 1} {$lane < [llength $tiles]} {incr lane} {
        set west [lindex $tiles [expr {$lane - 1}]]
        set east [lindex $tiles $lane]
        if {[$box xMin] < [$east xMin] && [$box xMax] > [$west xMax] && [$box yMin] < [$east yMax] && [$box yMax] > [$east yMin]} {
            lappend intruders [$inst getName]
        }
    }
}
set narrowest [tcl::mathfunc::min {*}$widths]
set widest [tcl::mathfunc::max {*}$widths]
judge channels [expr {$narrowest >= $::env(ALU_CHANNEL) - 1e-3 && $widest <= 10.0 && $blocked && ![llength $intruders]}] \
    "[llength $widths] channels of [format %.3f $narrowest] to [format %.3f $widest] um (plan $::env(ALU_CHANNEL) to 10), [expr {$blocked ? {no rows} : {rows inside}}], [llength $intruders] cells inside [lrange $intruders 0 2]"

# strips: the north one from its wiring, the south one as planned
set tracks 0.0
foreach layer {M2 M4 M6} {
    set tracks [expr {$tracks + 1.0 / [um [[$tech findLayer $layer] getPitchY]]}]
}
set north_needed [expr {$::env(ALU_NORTH_WIRES) / ($tracks * $::env(ALU_TRACK_USE) * $::env(ALU_TRACK_SHARE))}]
set north [um [expr {[$core yMax] - [$first yMax]}]]
set south [um [expr {[$first yMin] - [$core yMin]}]]
judge strips [expr {$north >= $north_needed - 1e-3 && $south >= $::env(ALU_SOUTH_STRIP) - 1e-3}] \
    "north [format %.3f $north] um (needs [format %.2f $north_needed]), south [format %.3f $south] um (plan $::env(ALU_SOUTH_STRIP))"

# pins: each port on its edge, lane bits under their tile, shared ones near the centre
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    foreach {side value} [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                              south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] {
        if {$value == 0} {
            return $side
        }
    }
    return inside
}

proc layer_of {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set window [expr {$::env(ALU_CENTRE_WINDOW) * [$die dx]}]
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr checked
    set edge [edge_of $bterm]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set lane ""
    set near ""
    if {[regexp {^iss_} $name]} {
        set want north
        set near centre
    } elseif {[regexp {^(ld|ex)_data\[(\d+)\]$} $name -> unit bit]} {
        set want south
        set lane [expr {$bit / 64}]
    } elseif {[regexp {^ld_lane_mask\[(\d+)\]$} $name -> bit]} {
        set want south
        set lane $bit
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
        set want south
        if {$bit < 5 * $::env(ALU_TILES)} {
            set lane [expr {$bit / 5}]
        } elseif {$bit < 87} {
            set near centre
        }
    } elseif {[regexp {^(ld_|ex_)} $name]} {
        set want south
        set near centre
    } elseif {[regexp {^(h|clk$|rst_n$|scan_en$)} $name]} {
        set want west
    } else {
        set want unknown
    }
    if {$edge ne $want} {
        lappend wrong "$name on $edge, not $want"
        continue
    }
    set layer [[$tech findLayer [layer_of $bterm]] getDirection]
    if {($want in {north south}) != ($layer eq "VERTICAL")} {
        lappend wrong "$name on [layer_of $bterm]"
    }
    if {[[$tech findLayer [layer_of $bterm]] getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
        lappend wrong "$name above $::env(MAX_ROUTING_LAYER)"
    }
    if {$lane ne ""} {
        set tile [lindex $tiles $lane]
        if {$x < [$tile xMin] || $x > [$tile xMax]} {
            lappend wrong "$name at x [pretty $x], not under u_tile_$lane"
        }
    }
    if {$near eq "centre" && abs($x - $centre) > $window} {
        lappend wrong "$name at x [pretty $x], not within [pretty $window] um of the centre"
    }
}
judge pins [expr {![llength $wrong]}] \
    "$checked signal pins: issue north centre, lane data, lane masks and tile chains under their tiles, load and export control and the top's chains south centre, ahb and clocks west [lrange $wrong 0 5]"

# the source of a clock pin, through buffers and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return [$driver getName]
        }
        set iterm $next
    }
    return none
}

# the next scan input or scan output port behind a net, through buffers and inverters
proc scan_successor {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# scan chains: at most the planned length, one clock each, every scan flop in one
set chains {}
set bad {}
set seen {}
set core_chains [expr {$::env(ALU_SCAN_CORE_CHAINS)}]
for {set bit 80} {$bit <= 87} {incr bit} {
    set want [expr {$bit == 87 ? "hclk" : "clk"}]
    if {$bit >= 80 + $core_chains && $bit != 87} {
        continue
    }
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= 5000} {
        set next [scan_successor $net]
        if {[llength $next] != 1} {
            set end "[llength $next] successors"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $seen $object]} {
            set end "a loop"
            break
        }
        dict set seen $object 1
        incr length
        dict set clocks [clock_source [$object findITerm CLK]] 1
        set last $object
        set net [[$object findITerm QN] getNet]
    }
    lappend chains "$bit:$length"
    if {$end ne "scan_out\[$bit\]"} {
        lappend bad "chain $bit ends at $end"
    }
    if {$length > $::env(ALU_SCAN_MAX_LENGTH)} {
        lappend bad "chain $bit holds $length flops"
    }
    if {[dict keys $clocks] ne $want} {
        lappend bad "chain $bit on [dict keys $clocks], not $want"
    }
    if {$last ne "" && [string match $::env(ALU_SCAN_FIRST_STAGE) [$last getName]]} {
        lappend bad "chain $bit ends on the first stage [$last getName]"
    }
}
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        incr scan_flops
        if {![dict exists $seen $inst]} {
            lappend bad "[$inst getName] in no chain"
        }
    } elseif {[regexp {^DFF} $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    lappend bad "[llength $plain] flops without scan, such as [lindex $plain 0]"
}
judge chains [expr {![llength $bad]}] \
    "[join $chains { }] flops (at most $::env(ALU_SCAN_MAX_LENGTH)), $scan_flops scan flops, 80-86 on clk, 87 on hclk [lrange $bad 0 4]"

# registers by data flow: lane registers under their tile, repeat registers over their group
set astray {}
set placed 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || ![$inst isPlaced]} {
        continue
    }
    set name [$inst getName]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    if {[regexp {^u_(load_return|export)/g_lane\\\[(\d+)\\\]} $name -> unit lane]} {
        set tile [lindex $tiles $lane]
        set ok [expr {$y < [$tile yMin] && $x >= [$tile xMin] - $dbu && $x <= [$tile xMax] + $dbu}]
    } elseif {[regexp {^u_broadcast/g_group\\\[(\d+)\\\]} $name -> group]} {
        set west [lindex $tiles [expr {4 * $group}]]
        set east [lindex $tiles [expr {4 * $group + 3}]]
        set ok [expr {$y > [$west yMax] && $x >= [$west xMin] && $x <= [$east xMax]}]
    } elseif {[regexp {^u_issue/} $name]} {
        set ok [expr {$y > [$first yMax] && abs($x - $centre) <= $window}]
    } else {
        continue
    }
    incr placed
    if {!$ok} {
        lappend astray $name
    }
}
judge regions [expr {![llength $astray]}] \
    "$placed lane, group and issue registers where the data flows [llength $astray] astray [lrange $astray 0 2]"

# routing layers: signals on M1 to M7, the mesh on M8 and M9, the tiles on M1 to M5
set signal_top [[$tech findLayer M7] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
set high {}
set straps {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set levels {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                lappend levels [[$via getTopLayer] getRoutingLevel]
            } else {
                lappend levels [[$shape getTechLayer] getRoutingLevel]
                if {$supply} {
                    dict set straps "[$net getName]:[[$shape getTechLayer] getName]" 1
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        $decoder begin $wire
        for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
            if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
            } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
                lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
            } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]} {
                lappend levels [[$decoder getLayer] getRoutingLevel]
            }
        }
    }
    if {!$supply && [llength $levels] && [tcl::mathfunc::max {*}$levels] > $signal_top} {
        lappend high "[$net getName] on M[tcl::mathfunc::max {*}$levels]"
    }
}
$decoder -delete
judge signal-layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && ![llength $high]}] \
    "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), $routed routed nets[expr {$routed ? "" : " (not routed yet)"}], [llength $high] signal nets above M7 [lrange $high 0 4]"

set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins "[$bterm getName]:[layer_of $bterm]"
    }
}
set mesh_ok [expr {[llength $supply_pins] == 2 && [lsearch -not -glob $supply_pins *:M9] < 0}]
foreach supply {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $straps $supply:$layer]} {
            set mesh_ok 0
        }
    }
}
judge supply-layers $mesh_ok \
    "supply pins [join $supply_pins { }], straps on [lsort [lsearch -all -inline -regexp [dict keys $straps] {:M[89]$}]] (VDD and VSS on M8 and M9)"

# The tile's view may use nothing above M5, since the top routes over it.
set tile_supply {}
set tile_layers {}
set tile_master [[ord::get_db] findMaster lundy_tile]
foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set tile_layers [[$box getTechLayer] getName] 1
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict set tile_supply "[$mterm getName]:[[$box getTechLayer] getName]" 1
            }
        }
    }
}
foreach box [$tile_master getObstructions] {
    dict set tile_layers [[$box getTechLayer] getName] 1
}
set tile_routing [lsort [lmap name [dict keys $tile_layers] {
    if {[[$tech findLayer $name] getType] ne "ROUTING"} continue
    set name
}]]
set tile_high [lmap name $tile_routing {
    if {[[$tech findLayer $name] getRoutingLevel] <= [[$tech findLayer M5] getRoutingLevel]} continue
    set name
}]
set tile_ok [expr {[llength $tile_routing] && ![llength $tile_high] \
    && [llength [dict keys $tile_supply]] == 2 && [lsearch -not -glob [dict keys $tile_supply] *:M5] < 0}]
judge tile-layers $tile_ok \
    "lundy_tile pins and obstructions on [join $tile_routing { }] (M1 to M5), supply pins [join [dict keys $tile_supply] { }]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
