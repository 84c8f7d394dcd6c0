# The regions have done their work in global placement. Legalization keeps
# each cell near its place, and check_placement fails on grouped cells
# (vector range check), so the groups and regions go before this step.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
            incr released
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
utl::info FLW 905 "$released cells released from their placement regions"

# port buffers to their pins
# Global placement pulls a port's buffer towards its loads: the buffer of
# scan_in[39] ended 154 um from its pin, and its long input wire broke the
# slew limit after routing (runs/top-05-route.rst). Each buffer goes back
# beside its pin, and legalization finds it a site there.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)\d+$} [$inst getName]]} {
            lappend buffers $inst
        }
    }
    if {[llength $buffers] != 1} {
        continue
    }
    set inst [lindex $buffers 0]
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
}
utl::info FLW 906 "$moved port buffers placed at their pins"
