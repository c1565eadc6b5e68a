# Top power feed points

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl

# Feed pitch
# The top draws about 245 mW at the typical corner, 5 W/mm2 over its die, against a drop share of 2% of the supply.
# Drop grows with the power density and the square of the feed pitch, so a 50 um bump pitch that dropped 2.7% at
# 1.6 W/mm2 gives at most 24 um here. Each net is fed on every one of its M9 straps, 21.6 um apart, at 21.6 um
# along the strap, which keeps the drop near 1.6%.
set feed_layer M9
set feed_pitch 21.6

stage_banner "power feed points"
read_db $build_dir/2_pdn.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find each net's straps on the feed layer
proc feed_straps {net layer_name} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort -integer -index 0 $straps]
}

# Place points along each strap
# The first point stands half a pitch in from the core's lower edge, and every pitch after it.
set lines {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [feed_straps $net $feed_layer]
    if {[llength $straps] == 0} {
        error "$net_name has no straps on $feed_layer"
    }
    set points {}
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        for {set y [expr {[$core yMin] + [to_dbu [expr {$feed_pitch / 2}]]}]} {$y < min($y1, [$core yMax])} \
            {incr y [to_dbu $feed_pitch]} {
            if {$y >= $y0} {
                lappend points [format {["%s", %.3f, %.3f]} $feed_layer [to_microns $x] [to_microns $y]]
            }
        }
    }
    puts [format "Feed points: %s %d on %d straps of %s" $net_name [llength $points] [llength $straps] $feed_layer]
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
write_report power_sources.toml [join $lines "\n"]
