# Late leaves of the register tree, hung again from an earlier net
#
# The stock tree of the 6:1 top ends some leaves of the register tree
# (clk_regs) far from the branch that feeds them: in the fourth pass
# clkbuf_leaf_11_clk_regs, at x = 105 um, hung from the east branch at
# x = 620 um through four wire repeaters, and its registers
# (u_broadcast/decode_valid[3:0], which end scan chains and drive scan_out
# ports) were clocked 173 ps after the mean at SS (runs/top-07-route.rst).
# The boundary balance only adds delay, so such a leaf stays late. Here each
# leaf more than ALU_LATE_LEAF ps after the tree's median at SS is connected
# to the tree net that brings it nearest the median, the wire counted at
# ALU_LEAF_PS_PER_UM (a repeated line of the tree's buffers); the tree's
# repeaters are put on the new connection (repair_clock_nets). The move is
# kept only if the leaf then arrives at least half of ALU_LATE_LEAF earlier;
# the repeaters and dummy loads that served only the old connection are
# removed.
#
# Sourced by cts_boundary.tcl in the clock-tree stage, on placement
# estimates, before the balance.

proc ::alu_leaf_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ::alu_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Removes what served only a net that lost its load: dummy loads of the tree
# (clkload*), then the buffer driving the net, and so on up the chain, as
# long as a net is left with nothing else to drive.
proc ::alu_prune_clock_net {net} {
    set removed 0
    while {$net ne "NULL"} {
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength [$net getBTerms]] || $driver eq ""} {
            break
        }
        set others [lmap inst $loads {expr {[string match clkload* [$inst getName]] ? [continue] : $inst}}]
        if {[llength $others]} {
            break
        }
        if {![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
            break
        }
        foreach inst $loads {
            odb::dbInst_destroy $inst
            incr removed
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed
        odb::dbNet_destroy $net
        set net $input
    }
    return $removed
}

# The register tree's nets above its leaves, from its root net down through
# buffers, with each net's driver; leaves' outputs are not followed.
proc ::alu_tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [alu_net_driver $net]
        if {$driver eq ""} {
            continue
        }
        dict set nets [$net getName] $driver
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [string match clkbuf_leaf_* [$inst getName]]
                || ![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $nets
}

proc ::alu_reparent_late_leaves {root late per_um} {
    set block [ord::get_db_block]
    set leaves {}
    set tree [alu_tree_nets [$block findNet $root]]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clkbuf_leaf_* $name] && [dict exists $tree [[[$inst findITerm A] getNet] getName]]} {
            dict set leaves $name [dict get [alu_pin_arrival $name/Y] slow]
        }
    }
    set times [lsort -real [dict values $leaves]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    utl::info FLW 950 [format "leaves: %s, %d leaves, median %.1f ps, latest %.1f ps at SS" \
        $root [llength $times] $median [lindex $times end]]

    set moved 0
    foreach name [lsort -command {apply {{a b} {upvar leaves l; expr {[dict get $l $b] > [dict get $l $a] ? 1 : -1}}}} [dict keys $leaves]] {
        set arrival [dict get $leaves $name]
        if {$arrival <= $median + $late} {
            continue
        }
        set inst [$block findInst $name]
        set input [$inst findITerm A]
        set old [$input getNet]
        lassign [alu_leaf_centre $inst] x y
        set input_arrival [dict get [alu_pin_arrival "[[alu_net_driver $old] getName]/Y"] slow]
        # The net that would bring the leaf closest to the median, counting
        # the wire at a repeated line's delay per um; the balance that
        # follows only adds delay, so a net that would leave it early is
        # preferred to one that would leave it late.
        set target [expr {$input_arrival - ($arrival - $median)}]
        set tree [alu_tree_nets [$block findNet $root]]
        set best ""
        set best_time 1e9
        set best_cost 1e9
        dict for {net_name driver} $tree {
            if {$net_name eq [$old getName]} {
                continue
            }
            lassign [alu_leaf_centre $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            set time [expr {[dict get [alu_pin_arrival "[$driver getName]/Y"] slow] + $per_um * $distance}]
            set cost [expr {$time > $target ? 2.0 * ($time - $target) : $target - $time}]
            if {$cost < $best_cost} {
                set best [$block findNet $net_name]
                set best_time $time
                set best_cost $cost
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_time > $input_arrival - $late / 2.0} {
            utl::info FLW 951 [format "leaves: %s at %.1f ps (median %.1f), no earlier net (best %.1f ps)" \
                $name $arrival $median $best_time]
            continue
        }
        $input disconnect
        $input connect $best
        # a long new connection gets the tree's repeaters
        estimate_parasitics -placement
        repair_clock_nets
        estimate_parasitics -placement
        set now [dict get [alu_pin_arrival $name/Y] slow]
        if {$now > $arrival - $late / 2.0} {
            utl::info FLW 952 [format "leaves: %s on %s reads %.1f ps against %.1f ps before; moved back" \
                $name [$best getName] $now $arrival]
            set input [$inst findITerm A]
            set net [$input getNet]
            $input disconnect
            $input connect $old
            alu_prune_clock_net $net
            estimate_parasitics -placement
            continue
        }
        set removed [alu_prune_clock_net $old]
        estimate_parasitics -placement
        utl::info FLW 953 [format "leaves: %s from %.1f to %.1f ps at SS, now from %s (%.0f um away), %d cells of the old branch removed" \
            $name $arrival $now [$best getName] $best_distance $removed]
        incr moved
    }
    return $moved
}
