# Planned repeaters on the top's long signal nets, before legalization
#
# The seventh pass (runs/top-10-route.rst) ended over the slew limit on nets
# that the routing session had mended on one route's extraction: the route
# after that session put a 190 um broadcast decode net on the lower, more
# resistive layers and it read 421 ps against 320 ps. No margin judged on one
# route bounds a net that long. Here every signal net is cut into stages of
# at most ALU_MAX_WIRE_LENGTH um on the fitted placement parasitics
# (wire_rc.tcl), so that no stage is long enough for any layer assignment to
# take it over the limit, and the nets that the estimate already shows within
# ALU_PLACE_SLEW_MARGIN percent of their slew limit are repaired too.
#
# This runs after the port buffers have been put back at their pins
# (regions_release.tcl), so that the stages are planned on the wires that are
# built, and before legalization, which finds the repeaters their sites.
# A trial on the seventh pass's placed top (100 um, 25%) found 1,812 long
# wires, inserted 3,385 buffers in 1,938 nets and resized 691 cells; the
# pins over 240 ps on the fitted estimate went from 4,676 to 0.

source $::env(LUNDY_ALU_FLOW)/wire_rc.tcl
estimate_parasitics -placement

proc alu_long_nets {limit} {
    set count 0
    set longest 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set box [$net getTermBBox]
        set length [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
        if {$length > $limit} {
            incr count
            set longest [expr {max($longest, $length)}]
        }
    }
    return [list $count $longest]
}

set limit $::env(ALU_MAX_WIRE_LENGTH)
set margin $::env(ALU_PLACE_SLEW_MARGIN)
lassign [alu_long_nets $limit] long_before longest_before
set cells_before [sta::network_leaf_instance_count]
set slew_before [sta::max_slew_violation_count]
utl::info FLW 907 "place repeaters: $long_before nets over $limit um of bounding box (longest $longest_before um), $slew_before pins over the slew limit, $cells_before cells"

repair_design -max_wire_length $limit -slew_margin $margin -verbose

lassign [alu_long_nets $limit] long_after longest_after
set cells_after [sta::network_leaf_instance_count]
set slew_after [sta::max_slew_violation_count]
utl::info FLW 908 "place repeaters: $long_after nets over $limit um of bounding box (longest $longest_after um, multi-load nets are measured by their whole box), $slew_after pins over the slew limit, [expr {$cells_after - $cells_before}] cells added"
if {$slew_after > 0} {
    utl::warn FLW 909 "place repeaters: $slew_after pins still over the slew limit on the placement estimate"
}
