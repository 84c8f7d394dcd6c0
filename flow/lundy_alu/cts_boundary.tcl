# Boundary skew between the top and the tiles, after the stock tree
#
# The tree builder balances the top's registers against the tiles' flops
# through the tile view's insertion delay, but leaves up to about 40 ps either
# way at each tile. The plan wants the skew one-sided and safe for hold: the
# top's registers that launch into a tile are clocked 10 to 30 ps after the
# tile's flops, and those that capture from a tile 10 to 30 ps before them.
# Delay can only be added, so the tile pins are first brought to one arrival
# late enough for every capturing group, then each group's mean at SS is
# delayed to the middle of its window, and the remaining groups to the tiles'
# mean. A group is the registers behind one clock gate, or the ungated
# registers of one leaf net. The window is set on the group's mean rather
# than its earliest register, because the ports' hold checks count from the
# mean arrival of every register and a late group costs hold buffers there.

# Parasitics for each measurement: placement estimates in the clock-tree
# stage, global routes when grt_pre.tcl balances the tree again, and the
# extracted routes in the post-route ECO (eco_clock.tcl). New clock buffers
# are routed before they are measured, except in the ECO, where their short
# nets go without parasitics until the ECO route.
if {![info exists ::alu_parasitics]} {
    set ::alu_parasitics placement
}

proc ::alu_estimate {} {
    if {$::alu_parasitics eq "extracted"} {
        return
    }
    if {$::alu_parasitics eq "global_routing"} {
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        # Chain buffers are legalized before they are measured. Measured at
        # one spot, a BUFx2 step read 14.5 ps; legalized round a crowded gate
        # in the north strip the same chain read up to 31 ps a step, and its
        # registers came out 100 ps late (tenth pass).
        detailed_placement
        estimate_parasitics -placement
    }
}

proc ::alu_tile_insertion {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    foreach side {min max} {
        set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $side]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 940 "no ${side}_clock_tree_path in $lib"
        }
        set $side $value
    }
    return [expr {($min + $max) / 2}]
}

# arrival at the slow and fast corners in ps, by the database's pin name
proc ::alu_register_arrivals {} {
    set arrivals {}
    dict for {pin corners} [dict get [alu_arrivals] clk] {
        set name "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]"
        dict set arrivals $name [dict map {corner time} $corners {sta::time_sta_ui $time}]
    }
    return $arrivals
}

proc ::alu_pin_arrival {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    set at [::clock_arrival::at_vertex $vertex rise 1]
    return [dict map {corner time} [dict get $at clk] {sta::time_sta_ui $time}]
}

# the clock gate above a register, or its own leaf net
proc ::alu_clock_handle {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$inst getName]]
        }
        if {![regexp {^(BUF|CLKBUF|HB)} $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list leaf [[$iterm getNet] getName]]
}

# Registers next to a tile pin, through buffers and a few gates. The timer's
# own fan-in search crashes on this database, so the nets are walked in odb.
proc ::alu_is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# hold and repair buffers on a path do not count against the depth
proc ::alu_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc ::alu_walk {net direction depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0 || [$net getSigType] in {POWER GROUND}} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {$direction eq "back" && [$iterm isOutputSignal]} {
            if {[alu_is_register $inst]} {
                lappend found [$inst getName]
                continue
            }
            set next [expr {[alu_is_buffer $inst] ? $depth : $depth - 1}]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend found {*}[alu_walk [$input getNet] back $next]
                }
            }
        } elseif {$direction eq "forward" && [$iterm isInputSignal]} {
            if {[alu_is_register $inst]} {
                if {[[$iterm getMTerm] getName] in {D}} {
                    lappend found [$inst getName]
                }
                continue
            }
            set next [expr {[alu_is_buffer $inst] ? $depth : $depth - 1}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[alu_walk [$output getNet] forward $next]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# registers that launch into or capture from each tile, by handle
proc ::alu_boundary_groups {} {
    set block [ord::get_db_block]
    set groups {}
    for {set lane 0} {$lane < 16} {incr lane} {
        foreach iterm [[$block findInst u_tile_$lane] getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name in {clk scan_en} || [string match scan_* $name] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set role launch
                set found [alu_walk [$iterm getNet] back 6]
            } else {
                set role capture
                set found [alu_walk [$iterm getNet] forward 6]
            }
            foreach name $found {
                set inst [$block findInst $name]
                set handle [alu_clock_handle [$inst findITerm CLK]]
                dict set groups $handle $role $name/CLK $lane
            }
        }
    }
    return $groups
}

# A leaf's registers in stretches of at most ALU_LEAF_SPAN um on each side,
# each {pins {x y}} with the stretch's centre. A leaf's delay chain placed at
# one of its registers drove the rest of the leaf from there: in the ninth
# pass eight such leaves had a clock pin over 50 ps at SS on the first
# route, up to 115.1 ps on 13 registers over 93 um, and the routing session
# had to split them after the route (runs/top-11-route.rst). One chain a
# stretch, each at its registers' centre, keeps every chain's last net
# within the span, and every stretch gets the same number of buffers.
proc ::alu_stretches {points span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] < 2 || max($width, $height) <= $span} {
        set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        return [list [list [lmap point $points {lindex $point 0}] [list $x $y]]]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set parts [expr {int(ceil(max($width, $height) / $span))}]
    set sorted [lsort -real -index $axis $points]
    set low [lindex $sorted 0 $axis]
    set length [expr {max($width, $height) / $parts}]
    set pieces {}
    set piece {}
    set index 0
    foreach point $sorted {
        while {[lindex $point $axis] > $low + ($index + 1) * $length + 1e-6 && $index < $parts - 1} {
            if {[llength $piece]} {
                lappend pieces $piece
                set piece {}
            }
            incr index
        }
        lappend piece $point
    }
    lappend pieces $piece
    set found {}
    foreach piece $pieces {
        lappend found {*}[alu_stretches $piece $span]
    }
    return $found
}

proc ::alu_load_stretches {loads location} {
    set span [expr {[info exists ::env(ALU_LEAF_SPAN)] ? $::env(ALU_LEAF_SPAN) : 0}]
    if {[llength $loads] < 2 || $span <= 0} {
        return [list [list $loads $location]]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points {}
    foreach load $loads {
        set inst [$block findInst [file dirname $load]]
        if {$inst eq "NULL"} {
            utl::error FLW 944 "boundary: no instance for $load"
        }
        set box [$inst getBBox]
        lappend points [list $load [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return [alu_stretches $points $span]
}

proc ::alu_delay_before {loads location count {cell ""}} {
    if {$cell eq ""} {
        set cell $::env(ALU_DELAY_BUFFER)
    }
    set stretches [alu_load_stretches $loads $location]
    for {set i 0} {$i < $count} {incr i} {
        foreach stretch $stretches {
            lassign $stretch stretch_loads stretch_location
            lassign $stretch_location x y
            set pins {}
            foreach load $stretch_loads {
                lappend pins {*}[get_pins $load]
            }
            if {[llength $pins] != [llength $stretch_loads]} {
                utl::error FLW 944 "boundary: [llength $pins] of the pins [lrange $stretch_loads 0 2] found"
            }
            set net [get_nets -of_objects [lindex $pins 0]]
            insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
                -buffer_name ${::alu_skew_name}_$::alu_skew_buffers -net_name ${::alu_skew_name}_$::alu_skew_buffers \
                -location [list $x $y]
            incr ::alu_skew_buffers
        }
    }
    if {[llength $stretches] > 1} {
        incr ::alu_stretched
        incr ::alu_stretch_chains [llength $stretches]
    }
}

proc ::alu_um_location {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 0.5}]]
}

# A tile's delay goes over its clock pin, just outside the tile's north edge.
# The fourth pass put the chain at the tile's north-west corner, 29 um from
# the pin: the last net, routed round the tile's edge, read 35 ps at FF and
# 106 ps of slew at u_tile_7 (1.7 kohm, 15.7 fF extracted), and the tile pins
# came out 10 to 79 ps later than on global routes (runs/top-08-route.rst).
proc ::alu_tile_pin_location {lane} {
    set inst [[ord::get_db_block] findInst u_tile_$lane]
    set pin [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}] [expr {double([$box yMax]) / $dbu + 0.5}]]
}

# where a handle's delay goes: the gate's clock pin, or the registers' own
proc ::alu_handle_loads {handle members} {
    lassign $handle kind name
    set block [ord::get_db_block]
    if {$kind eq "gate"} {
        set inst [$block findInst $name]
        return [list [list $name/CLK] [alu_um_location $inst]]
    }
    set pins [dict keys $members]
    set inst [$block findInst [file dirname [lindex $pins 0]]]
    return [list $pins [alu_um_location $inst]]
}

# Delay before the loads, one buffer first where the step of this kind of
# load is not measured yet. The probe is a pin whose arrival shows the step.
proc ::alu_add_delay {kind loads location count probe} {
    if {$count <= 0} {
        return 0
    }
    # a tile's clock pin and a leaf net's registers are heavier loads than a
    # clock gate, so they get stronger buffers
    set cell [dict get [dict create tile $::env(ALU_TILE_DELAY_BUFFER) leaf $::env(ALU_LEAF_DELAY_BUFFER) \
        gate $::env(ALU_DELAY_BUFFER)] $kind]
    # The step is measured on the second buffer of a chain. The first one
    # also splits the load's wire: placed over a tile's clock pin, it added
    # 3 ps or less, and the counts that followed ran into thousands.
    if {![dict exists $::alu_steps $kind] && $count >= 2} {
        set before [dict get [alu_probe $probe] slow]
        alu_delay_before $loads $location 1 $cell
        alu_estimate
        set first [dict get [alu_probe $probe] slow]
        alu_delay_before $loads $location 1 $cell
        alu_estimate
        set second [dict get [alu_probe $probe] slow]
        set step [expr {max(3.0, $second - $first)}]
        dict set ::alu_steps $kind $step
        utl::info FLW 942 [format "boundary: %s chain before a %s, first %.1f ps, then %.1f ps a buffer" \
            $cell $kind [expr {$first - $before}] $step]
        set rest [expr {int(round(($count * $::env(ALU_DELAY_STEP) - ($second - $before)) / $step))}]
        if {$rest > 0} {
            alu_delay_before $loads $location $rest $cell
        }
        return [expr {2 + max(0, $rest)}]
    }
    alu_delay_before $loads $location $count $cell
    return $count
}

proc ::alu_probe {pin} {
    if {[string match u_tile_* $pin]} {
        return [alu_pin_arrival $pin]
    }
    return [dict get [alu_register_arrivals] $pin]
}


proc ::alu_count {kind need mode} {
    set step [expr {[dict exists $::alu_steps $kind] ? [dict get $::alu_steps $kind] : $::env(ALU_DELAY_STEP)}]
    switch $mode {
        up { return [expr {int(ceil($need / $step - 1e-6))}] }
        down { return [expr {int(floor($need / $step + 1e-6))}] }
        default { return [expr {int(round($need / $step))}] }
    }
}

# mean offset of a group's registers from their tiles at SS
proc ::alu_offsets {members arrivals tiles} {
    set sum 0.0
    dict for {pin lane} $members {
        set sum [expr {$sum + [dict get $arrivals $pin slow] - [dict get $tiles $lane slow]}]
    }
    return [expr {$sum / [dict size $members]}]
}

proc ::alu_boundary_rounds {groups rounds} {
    global tile_insertion tile_insertion_fast window_low window_high
    set block [ord::get_db_block]
    set tile_rounds 0
    for {set round 0} {$round < $rounds + $tile_rounds} {incr round} {
        set arrivals [alu_register_arrivals]
        set tiles {}
        for {set lane 0} {$lane < 16} {incr lane} {
            set pin [alu_pin_arrival u_tile_$lane/clk]
            dict set tiles $lane slow [expr {[dict get $pin slow] + $tile_insertion}]
            dict set tiles $lane fast [expr {[dict get $pin fast] + $tile_insertion_fast}]
        }

        # tiles to one arrival, late enough for every capturing register
        set latest [tcl::mathfunc::max {*}[lmap lane [dict keys $tiles] {dict get $tiles $lane slow}]]
        set earliest [tcl::mathfunc::min {*}[lmap lane [dict keys $tiles] {dict get $tiles $lane slow}]]
        set capture_need {}
        set middle [expr {($window_low + $window_high) / 2.0}]
        dict for {handle roles} $groups {
            if {[dict exists $roles capture] && ![dict exists $roles launch]} {
                set offset [alu_offsets [dict get $roles capture] $arrivals $tiles]
                set lane [lindex [dict values [dict get $roles capture]] 0]
                set previous [expr {[dict exists $capture_need $lane] ? [dict get $capture_need $lane] : -1e9}]
                dict set capture_need $lane [expr {max($previous, $offset + $middle)}]
            }
        }
        # The target is set once a call. Taken afresh each round as the
        # latest tile, it ratcheted up with every rounded chain: the first
        # try of the fifth pass put the tiles 125 ps later than the fourth.
        if {$round == 0} {
            set target $latest
            dict for {lane need} $capture_need {
                set target [expr {max($target, [dict get $tiles $lane slow] + $need)}]
            }
        }
        utl::info FLW 947 [format "boundary round %d: tiles %.1f to %.1f ps at SS, target %.1f ps" \
            $round $earliest $latest $target]
        set inserted 0
        for {set lane 0} {$lane < 16} {incr lane} {
            set count [alu_count tile [expr {$target - [dict get $tiles $lane slow]}] $::alu_tile_rounding]
            incr inserted [alu_add_delay tile [list u_tile_$lane/clk] \
                [alu_tile_pin_location $lane] $count u_tile_$lane/clk]
        }
        if {$inserted && $tile_rounds < $rounds} {
            incr tile_rounds
            utl::info FLW 943 [format "boundary round %d: %d delay buffers at the tiles" $round $inserted]
            alu_estimate
            continue
        }

        # each group's mean into the middle of its window
        dict for {handle roles} $groups {
            set kind [lindex $handle 0]
            if {[dict exists $roles launch]} {
                set offset [alu_offsets [dict get $roles launch] $arrivals $tiles]
                set count [alu_count $kind [expr {$middle - $offset}] round]
            } else {
                set offset [alu_offsets [dict get $roles capture] $arrivals $tiles]
                set count [alu_count $kind [expr {-$middle - $offset}] round]
            }
            if {$count > 0} {
                set members [dict merge {*}[dict values $roles]]
                lassign [alu_handle_loads $handle $members] loads location
                incr inserted [alu_add_delay $kind $loads $location $count [lindex [dict keys $members] 0]]
            }
        }
        utl::info FLW 943 [format "boundary round %d: %d delay buffers at the groups" $round $inserted]
        if {!$inserted} {
            break
        }
        alu_estimate
    }
}

# The rest of the top's registers to the tiles' mean arrival at SS, by
# group, so that the top runs at one latency with the tiles. Registers already
# placed against a tile keep their delay.
proc ::alu_other_groups {groups} {
    set boundary {}
    dict for {handle roles} $groups {
        foreach members [dict values $roles] {
            foreach pin [dict keys $members] {
                dict set boundary $pin 1
            }
        }
    }
    set others {}
    set block [ord::get_db_block]
    foreach pin [dict keys [alu_register_arrivals]] {
        if {[dict exists $boundary $pin]} {
            continue
        }
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            utl::error FLW 945 "balance: no instance for $pin"
        }
        dict set others [alu_clock_handle [$inst findITerm CLK]] $pin 1
    }
    return $others
}

proc ::alu_balance_others {others target} {
    set arrivals [alu_register_arrivals]
    set inserted 0
    dict for {handle members} $others {
        set times [lmap pin [dict keys $members] {dict get $arrivals $pin slow}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set kind [lindex $handle 0]
        set count [alu_count $kind [expr {$target - $mean}] round]
        if {$count > 0} {
            lassign [alu_handle_loads $handle $members] loads location
            incr inserted [alu_add_delay $kind $loads $location $count [lindex [dict keys $members] 0]]
        }
    }
    return $inserted
}

# figures at both corners
proc ::alu_boundary_report {file groups tile_insertion_by_corner} {
    set arrivals [alu_register_arrivals]
    set report [open $file w]
    foreach corner {slow fast} {
        set low 1e9
        set high -1e9
        set worst_launch 1e9
        set worst_capture -1e9
        set tile_times {}
        for {set lane 0} {$lane < 16} {incr lane} {
            dict set tile_times $lane [expr {[dict get [alu_pin_arrival u_tile_$lane/clk] $corner] + [dict get $tile_insertion_by_corner $corner]}]
        }
        dict for {handle roles} $groups {
            foreach role {launch capture} {
                if {![dict exists $roles $role]} {
                    continue
                }
                dict for {pin lane} [dict get $roles $role] {
                    set offset [expr {[dict get $arrivals $pin $corner] - [dict get $tile_times $lane]}]
                    if {$role eq "launch"} {
                        set worst_launch [expr {min($worst_launch, $offset)}]
                        set high [expr {max($high, $offset)}]
                    } else {
                        set worst_capture [expr {max($worst_capture, $offset)}]
                        set low [expr {min($low, $offset)}]
                    }
                }
            }
        }
        set tiles [dict values $tile_times]
        puts $report [format "%-4s tiles %.1f to %.1f ps  launch %+.1f to %+.1f ps  capture %+.1f to %+.1f ps" $corner \
            [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] $worst_launch $high $low $worst_capture]
    }
    close $report
}


# the post-route clock ECO (eco_clock.tcl) takes only the procedures
if {[info exists ::alu_procedures_only] && $::alu_procedures_only} {
    return
}

# Late leaves of the register tree first, on placement estimates in the
# clock-tree stage (cts_leaves.tcl).
if {$::alu_parasitics eq "placement"} {
    source $::env(LUNDY_ALU_FLOW)/cts_leaves.tcl
    alu_reparent_late_leaves clk_regs $::env(ALU_LATE_LEAF) $::env(ALU_LEAF_PS_PER_UM)
    estimate_parasitics -placement
}

# The flow sources this file inside a procedure, and the procedures below
# read these as globals.
global tile_insertion tile_insertion_fast window_low window_high
set ::alu_skew_buffers 0
set ::alu_stretched 0
set ::alu_stretch_chains 0
set ::alu_skew_name [dict get {placement clk_skew global_routing clk_skew_grt extracted clk_skew_eco} $::alu_parasitics]
set ::alu_steps {}
set tile_insertion [alu_tile_insertion $::env(ALU_TILE_SS_LIB)]
set tile_insertion_fast [alu_tile_insertion $::env(ALU_TILE_FF_LIB)]
set window_low $::env(ALU_BOUNDARY_LOW)
set window_high $::env(ALU_BOUNDARY_HIGH)
set groups [alu_boundary_groups]
utl::info FLW 941 [format "boundary: %d groups, tile insertion %.1f ps at SS, %.1f ps at FF" \
    [dict size $groups] $tile_insertion $tile_insertion_fast]

# On global routes every round reroutes the new nets, which moves the other
# tiles by a few ps, so there, and in the ECO, a tile within one step of the
# latest is left alone and the rounds are fewer.
set ::alu_tile_rounding [dict get {placement round global_routing down extracted down} $::alu_parasitics]
alu_boundary_rounds $groups [dict get {placement 10 global_routing 3 extracted 3} $::alu_parasitics]

set others [alu_other_groups $groups]
for {set round 0} {$round < 4} {incr round} {
    set tile_times {}
    for {set lane 0} {$lane < 16} {incr lane} {
        lappend tile_times [expr {[dict get [alu_pin_arrival u_tile_$lane/clk] slow] + $tile_insertion}]
    }
    set balance_target [expr {[tcl::mathop::+ {*}$tile_times] / 16.0}]
    set inserted [alu_balance_others $others $balance_target]
    utl::info FLW 946 [format "balance round %d: tiles at %.1f ps, %d delay buffers" $round $balance_target $inserted]
    if {!$inserted} {
        break
    }
    alu_estimate
}

# the balance moves the tiles a little, so the boundary is set again
alu_boundary_rounds $groups 4
utl::info FLW 948 [format "boundary: %d delay buffers, %d insertions on leaves over %s um split into %d stretches" \
    $::alu_skew_buffers $::alu_stretched $::env(ALU_LEAF_SPAN) $::alu_stretch_chains]
