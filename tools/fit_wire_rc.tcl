# Fits the wire resistance and capacitance that placement, the clock tree and
# global routing estimate with, to the parasitics extracted from a routed
# database. Run through the ORFS Makefile of the level (RUN_SCRIPT), with
# FIT_ODB, FIT_SDC, FIT_SPEF_SLOW, FIT_SPEF_FAST and FIT_OUT.
#
# Each estimate is judged by stage delays at the slow corner: for the clock,
# from each tree cell's input (or the clock port) to every pin its output net
# drives; for signals, from the latest input of a net's driver to each of its
# loads, on a sample of nets. The unit resistance and capacitance are scaled
# from the platform's values on a grid, and the pair with the least squared
# error is refined once. For global routing, the per-layer values are scaled
# by one resistance and one capacitance factor the same way.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FIT_ODB) $::env(FIT_SDC)
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set out [open $::env(FIT_OUT) w]

proc slow_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set at [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $at clk slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $at clk slow]]
}

proc data_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# clock stages
set clock_stages {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set from ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set from [get_pins [$inst getName]/[[$input getMTerm] getName]]
                }
            }
        }
    }
    # the net from the clock port is left out: its driver is outside
    if {$from eq ""} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend clock_stages [list $from [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        }
    }
}
if {[llength $clock_stages] < 100} {
    utl::error FLW 990 "fit: only [llength $clock_stages] clock stages found"
}

# signal sample: every fifth net with one driver and 1 to 40 loads
set signal_stages {}
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    if {[incr count] % 5} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set driver ""
            set loads {}
            break
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength $loads] > 40} {
        continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
        continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend inputs [get_pins [$inst getName]/[[$input getMTerm] getName]]
        }
    }
    if {[llength $inputs] == 0} {
        continue
    }
    foreach load $loads {
        lappend signal_stages [list $inputs $load]
    }
}

proc clock_delays {} {
    global clock_stages
    sta::worst_slack_cmd max
    set delays {}
    foreach stage $clock_stages {
        lassign $stage from to
        set a [slow_arrival $from]
        set b [slow_arrival $to]
        if {$a eq "" || $b eq ""} {
            lappend delays ""
        } else {
            lappend delays [expr {$b - $a}]
        }
    }
    return $delays
}

proc signal_delays {} {
    global signal_stages
    sta::worst_slack_cmd max
    set delays {}
    foreach stage $signal_stages {
        lassign $stage inputs to
        set latest ""
        foreach input $inputs {
            set a [data_arrival $input]
            if {$a ne "" && ($latest eq "" || $a > $latest)} {
                set latest $a
            }
        }
        set b [data_arrival $to]
        if {$latest eq "" || $b eq "" || abs($b) > 1e6 || abs($latest) > 1e6} {
            lappend delays ""
        } else {
            lappend delays [expr {$b - $latest}]
        }
    }
    return $delays
}

# error of an estimate against the extraction: mean and rms of the
# difference, and the mean ratio of estimated to extracted stage delay
proc compare {estimated extracted} {
    set n 0
    set sum 0.0
    set squares 0.0
    set ratio 0.0
    foreach e $estimated x $extracted {
        if {$e eq "" || $x eq "" || $x < 1.0} {
            continue
        }
        incr n
        set d [expr {$e - $x}]
        set sum [expr {$sum + $d}]
        set squares [expr {$squares + $d * $d}]
        set ratio [expr {$ratio + $e / $x}]
    }
    if {$n == 0} {
        utl::error FLW 991 "fit: no stage could be compared"
    }
    return [list $n [expr {$sum / $n}] [expr {sqrt($squares / $n)}] [expr {$ratio / $n}]]
}

# extracted stage delays
foreach corner {slow fast} spef [list $::env(FIT_SPEF_SLOW) $::env(FIT_SPEF_FAST)] {
    read_spef -corner $corner $spef
}
set extracted_clock [clock_delays]
set extracted_signal [signal_delays]
puts $out "stages: [llength $clock_stages] clock, [llength $signal_stages] signal (sampled)"

# platform values, and the clock on M5 as the flow set it
source $::env(PLATFORM_DIR)/setRC.tcl
set base_clock_r 5.13971E-02
set base_clock_c 1.44549E-01
set base_signal_r 3.23151E-02
set base_signal_c 1.73323E-01

proc try_clock {r c} {
    set_wire_rc -clock -resistance $r -capacitance $c
    estimate_parasitics -placement
    return [clock_delays]
}

proc try_signal {r c} {
    set_wire_rc -signal -resistance $r -capacitance $c
    estimate_parasitics -placement
    return [signal_delays]
}

proc report_try {kind label r c result} {
    global out
    lassign $result n mean rms ratio
    puts $out [format "%-6s %-22s r %.5f kohm/um  c %.5f fF/um   %5d stages  mean %+7.2f ps  rms %6.2f ps  ratio %.3f" \
        $kind $label $r $c $n $mean $rms $ratio]
    flush $out
}

# the flow's clock estimate before the fit (set_wire_rc -clock -layer M5)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_try clock "M5 (before)" 1.93005E-02 1.71593E-01 [compare [clock_delays] $extracted_clock]
report_try signal "platform (before)" $base_signal_r $base_signal_c [compare [signal_delays] $extracted_signal]

proc grid {kind base_r base_c extracted rs cs} {
    set best ""
    foreach kr $rs {
        foreach kc $cs {
            set r [expr {$base_r * $kr}]
            set c [expr {$base_c * $kc}]
            set result [compare [try_$kind $r $c] $extracted]
            report_try $kind "x$kr x$kc" $r $c $result
            set rms [lindex $result 2]
            if {$best eq "" || $rms < [lindex $best 0]} {
                set best [list $rms $r $c]
            }
        }
    }
    return $best
}

set m5_r 1.93005E-02
set m5_c 1.71593E-01
set best_clock [grid clock $m5_r $m5_c $extracted_clock {0.6 0.8 1.0 1.2 1.5 2.0} {0.7 0.85 1.0 1.15 1.3}]
lassign $best_clock rms r c
set best_clock [grid clock $r $c $extracted_clock {0.9 1.0 1.1} {0.93 1.0 1.07}]
lassign $best_clock rms clock_r clock_c
set_wire_rc -clock -resistance $clock_r -capacitance $clock_c

set best_signal [grid signal $base_signal_r $base_signal_c $extracted_signal {0.6 0.8 1.0 1.2 1.5} {0.7 0.85 1.0 1.15 1.3}]
lassign $best_signal rms r c
set best_signal [grid signal $r $c $extracted_signal {0.9 1.0 1.1} {0.93 1.0 1.07}]
lassign $best_signal rms signal_r signal_c
set_wire_rc -signal -resistance $signal_r -capacitance $signal_c

puts $out [format "fit clock  r %.5f c %.5f" $clock_r $clock_c]
puts $out [format "fit signal r %.5f c %.5f" $signal_r $signal_c]
set final_clock [compare [try_clock $clock_r $clock_c] $extracted_clock]
set final_signal [compare [try_signal $signal_r $signal_c] $extracted_signal]
report_try clock "fit (after)" $clock_r $clock_c $final_clock
report_try signal "fit (after)" $signal_r $signal_c $final_signal

# per-stage table of the clock, before and after
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set before_clock [clock_delays]
set_wire_rc -clock -resistance $clock_r -capacitance $clock_c
estimate_parasitics -placement
set after_clock [clock_delays]
set table [open $::env(FIT_OUT).stages w]
puts $table "from to extracted_ps before_ps after_ps"
foreach stage $clock_stages x $extracted_clock b $before_clock a $after_clock {
    lassign $stage from to
    puts $table "[get_full_name $from] [get_full_name $to] $x $b $a"
}
close $table

# global routing: the platform's per-layer values scaled by one factor each
if {[info exists ::env(FIT_GRT)] && $::env(FIT_GRT)} {
    source $::env(PLATFORM_DIR)/fastroute.tcl
    global_route
    set base_layer {}
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
            dict set base_layer $layer [list $r $c]
        }
    }
    close $file
    proc try_grt {kr kc} {
        global base_layer
        dict for {layer rc} $base_layer {
            lassign $rc r c
            set_layer_rc -layer $layer -resistance [expr {$r * $kr}] -capacitance [expr {$c * $kc}]
        }
        estimate_parasitics -global_routing
    }
    set best ""
    foreach kr {0.7 0.85 1.0 1.15 1.3} {
        foreach kc {0.8 0.9 1.0 1.1 1.2} {
            try_grt $kr $kc
            set rc [compare [clock_delays] $extracted_clock]
            set rs [compare [signal_delays] $extracted_signal]
            puts $out [format "grt x%.2f x%.2f  clock mean %+7.2f rms %6.2f ratio %.3f   signal mean %+7.2f rms %6.2f ratio %.3f" \
                $kr $kc {*}[lrange $rc 1 3] {*}[lrange $rs 1 3]]
            flush $out
            set score [expr {[lindex $rc 2] ** 2 + [lindex $rs 2] ** 2}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $kr $kc]
            }
        }
    }
    puts $out [format "fit grt layer factors r x%.2f c x%.2f" [lindex $best 1] [lindex $best 2]]
}
close $out
