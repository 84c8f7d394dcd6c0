# Post-route clock ECO: port registers towards the mean arrival
#
# Global routes leave the clock arrivals about 19 ps off the routed tree's
# (one standard deviation, runs/top-06-wire-fit.rst), and the port-register
# skew allows 53 ps from the mean arrival of all registers. This stage reads
# the detailed router's database with the parasitics that eco_extract.tcl
# wrote, finds the port registers by their nets, and slows the clock of each
# group of them (the registers behind one clock gate, or the ungated ones of
# one leaf net) whose mean arrival at SS is more than
# ALU_ECO_CLOCK_TOLERANCE early. It does so by giving the clock cells that
# serve only that group a higher threshold voltage: the flavours share
# footprint and pins, so no wire changes and the extracted parasitics stay
# exact. The delay buffers ahead of the gate go first, then the gate, then
# the buffers below it. A step that takes a clock pin of the group over
# ALU_ECO_CLOCK_SLEW at TT is undone, and a group whose clock pins are over
# it already is left as it is. Sign-off holds clock pins to 60 ps at TT; the
# ninth pass judged this at SS against 70 ps, or the group's own worst where
# that was higher, and ended with 4 clock pins over the limit at TT, worst
# 63.5 ps at the port register u_issue/stall_event (runs/top-11-route.rst).
# Wire slew is the same at every corner, so a wire-bound pin is barely
# faster at TT than at SS, and the typical corner is loaded here to read it.
# Before the groups, a register or gate clock pin over the limit at TT gets
# a faster threshold voltage on the cell that drives it, where that cell
# has one. Late groups cannot be made earlier
# this way and are reported. The swaps are written to 5_2_eco_clock_swaps.tcl,
# which eco.tcl and eco_apply.tcl read.
# the typical corner beside the flow's two, for the clock slew at TT
if {"typical" ni $::env(CORNERS)} {
    set ::env(CORNERS) "$::env(CORNERS) typical"
    set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ALU_TILE_VIEWS_DIR)/lundy_tile_tt.lib"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
source $::env(LUNDY_ALU_FLOW)/report.tcl
set ::alu_parasitics extracted
set ::alu_procedures_only 1
source $::env(LUNDY_ALU_FLOW)/cts_boundary.tcl
alu_stage_report 5_2_eco_clock_before

set block [ord::get_db_block]

# port registers by group
set port_groups {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    # the reset inputs pass synchronizers, which are not port registers
    if {[$bterm getName] in {rst_n hresetn}} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
    foreach name [alu_walk $net $direction 2] {
        set inst [$block findInst $name]
        if {[string match *hclk* [[[$inst findITerm CLK] getNet] getName]]} {
            continue
        }
        dict set port_groups [alu_clock_handle [$inst findITerm CLK]] $name/CLK 1
    }
}
if {![dict size $port_groups]} {
    utl::error FLW 961 "eco clock: no port register found"
}

proc eco_mean {arrivals} {
    set sum 0.0
    dict for {pin corners} $arrivals {
        set sum [expr {$sum + [dict get $corners slow]}]
    }
    return [expr {$sum / [dict size $arrivals]}]
}

proc eco_group_mean {arrivals pins} {
    set times {}
    foreach pin $pins {
        if {[dict exists $arrivals $pin]} {
            lappend times [dict get $arrivals $pin slow]
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the driver of a net, or "" for a port or an empty net
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# clock cells that serve only the group: the chain of single-load buffers
# ahead of its pin (nearest last), the gate, and the buffers below the gate
proc eco_clock_cells {handle pins} {
    set block [ord::get_db_block]
    lassign $handle kind name
    set cells {}
    if {$kind eq "gate"} {
        set top [$block findInst $name]
        set below {}
        set nets [list [[$top findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                        lappend below $inst
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
    } else {
        set top [eco_driver [$block findNet $name]]
        if {$top eq "" || ![regexp {^BUF} [[$top getMaster] getName]]} {
            return {}
        }
        set below {}
        # a leaf buffer that drives anything outside the group is shared
        foreach iterm [[[$top findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
                return {}
            }
        }
    }
    set ahead {}
    set pin [expr {$kind eq "gate" ? "CLK" : "A"}]
    set net [[$top findITerm $pin] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [eco_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        set ahead [linsert $ahead 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return [concat $ahead [list $top] $below]
}

proc eco_slower {name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
        return ""
    }
    set next [dict get {SL L L R R ""} $flavour]
    if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL" || [get_lib_cells -quiet */$stem$next] eq ""} {
        return ""
    }
    return $stem$next
}

proc eco_faster {name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
        return ""
    }
    set next [dict get {R L L SL SL ""} $flavour]
    if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL" || [get_lib_cells -quiet */$stem$next] eq ""} {
        return ""
    }
    return $stem$next
}

# a pin's worst slew at TT in ps, from the timer's report, which gives
# "PIN ^ MIN:MAX v MIN:MAX"
proc eco_tt_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes typical -digits 3 [get_pins $pin]
    set report [string trim [sta::redirect_string_end]]
    if {![regexp {\^\s*[-0-9.]+:([-0-9.]+)\s+v\s*[-0-9.]+:([-0-9.]+)\s*$} $report -> rise fall]} {
        utl::error FLW 973 "eco clock: slew report for $pin not understood: $report"
    }
    return [expr {max($rise, $fall)}]
}

proc eco_worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [eco_tt_slew $pin])}]
    }
    return $worst
}

# the clock pins of registers and clock gates, by the database's pin name,
# with the cell that drives each
proc eco_clock_sinks {} {
    set sinks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [eco_driver $net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            dict set sinks [$inst getName]/CLK $driver
        }
    }
    return $sinks
}

set tolerance $::env(ALU_ECO_CLOCK_TOLERANCE)
set slew_limit $::env(ALU_ECO_CLOCK_SLEW)
set swaps {}

# clock pins over the limit at TT: the driving cell one flavour faster at a
# time, as long as it helps
set sinks [eco_clock_sinks]
set over {}
dict for {pin driver} $sinks {
    set slew [eco_tt_slew $pin]
    if {$slew > $slew_limit} {
        dict lappend over $driver $pin
    }
}
utl::info FLW 975 [format "eco clock: %d clock pins, %d over %s ps at TT on %d drivers" \
    [dict size $sinks] [llength [concat {*}[dict values $over]]] $slew_limit [dict size $over]]
dict for {driver pins} $over {
    if {$driver eq ""} {
        utl::warn FLW 976 "eco clock: clock pins [lrange $pins 0 2] over $slew_limit ps at TT have no driving cell"
        continue
    }
    set cell [get_cells [$driver getName]]
    set first [eco_worst_slew $pins]
    set worst $first
    while {$worst > $slew_limit} {
        set old [[$driver getMaster] getName]
        set new [eco_faster $old]
        if {$new eq ""} {
            break
        }
        replace_cell $cell $new
        set now [eco_worst_slew $pins]
        if {$now >= $worst} {
            replace_cell $cell $old
            break
        }
        dict set swaps [$driver getName] $new
        set worst $now
    }
    utl::info FLW 975 [format "eco clock: %s (%s) drives %d clock pins over %s ps at TT, worst %.1f -> %.1f ps" \
        [$driver getName] [[$driver getMaster] getName] [llength $pins] $slew_limit $first $worst]
}
set arrivals [alu_register_arrivals]
set mean [eco_mean $arrivals]
utl::info FLW 962 [format "eco clock: %d port-register groups, mean arrival of %d registers %.1f ps at SS" \
    [dict size $port_groups] [dict size $arrivals] $mean]

# earliest groups first
set order {}
dict for {handle pins} $port_groups {
    set group_mean [eco_group_mean $arrivals [dict keys $pins]]
    if {$group_mean ne ""} {
        lappend order [list $group_mean $handle]
    }
}
foreach entry [lsort -real -index 0 $order] {
    lassign $entry group_mean handle
    set pins [dict get $port_groups $handle]
    set offset [expr {$group_mean - $mean}]
    if {$offset > $tolerance} {
        utl::info FLW 963 [format "eco clock: %s %s is %.1f ps late, left as it is" {*}$handle $offset]
        continue
    }
    if {$offset >= -$tolerance} {
        continue
    }
    set before $offset
    set count 0
    set slew_cap $slew_limit
    set group_slew [eco_worst_slew [dict keys $pins]]
    if {$group_slew > $slew_cap} {
        utl::info FLW 963 [format "eco clock: %s %s is %.1f ps early, left as it is: clock slew %.1f ps at TT" \
            {*}$handle [expr {-$offset}] $group_slew]
        continue
    }
    foreach inst [eco_clock_cells $handle $pins] {
        while {$offset < -$tolerance / 2.0} {
            set old [[$inst getMaster] getName]
            set new [eco_slower $old]
            if {$new eq ""} {
                break
            }
            set cell [get_cells [$inst getName]]
            if {[llength $cell] != 1} {
                utl::error FLW 966 "eco clock: no single timing cell for [$inst getName]"
            }
            replace_cell $cell $new
            set arrivals [alu_register_arrivals]
            if {[eco_worst_slew [dict keys $pins]] > $slew_cap} {
                replace_cell $cell $old
                set arrivals [alu_register_arrivals]
                break
            }
            dict set swaps [$inst getName] $new
            incr count
            set mean [eco_mean $arrivals]
            set offset [expr {[eco_group_mean $arrivals [dict keys $pins]] - $mean}]
        }
    }
    utl::info FLW 964 [format "eco clock: %s %s from %.1f to %.1f ps, %d swaps" {*}$handle $before $offset $count]
}

set file [open $::env(RESULTS_DIR)/5_2_eco_clock_swaps.tcl w]
dict for {name master} $swaps {
    puts $file [list eco_swap $name $master]
}
close $file
alu_stage_report 5_2_eco_clock_after
utl::info FLW 965 [format "eco clock: %d clock cells swapped, mean arrival %.1f ps" [dict size $swaps] $mean]
