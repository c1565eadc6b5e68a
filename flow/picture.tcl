# Layout picture

set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the layout
# Run this in openroad with QT_QPA_PLATFORM=offscreen, since the router draws no pictures.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$master.lef
}
foreach partition {issue_lane exec_unit} {
    set lef [file join [file dirname $build_dir] $partition $partition.lef]
    if {$level eq "issue_slice" && [file exists $lef]} {
        read_lef $lef
    }
}
read_def $build_dir/$stage.def

# Hide the power grid, or else the signal wires
# A partition is drawn with its grid, whose straps the signal wires would cover.
set show_power [expr {[info exists ::env(SHOW_POWER)] && $::env(SHOW_POWER) eq "1"}]
foreach net [[ord::get_db_block] getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply && !$show_power} {
        $net destroySWires
    } elseif {!$supply && $show_power && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Draw the area round one timing path, with its stages joined in red
# PICTURE_PATH lists the stages' places as 'x y name' in microns, one a line, from scripts/gap_classes.py.
set block [ord::get_db_block]
if {[info exists ::env(PICTURE_PATH)]} {
    set source [open $::env(PICTURE_PATH)]
    set places {}
    foreach line [split [read $source] "\n"] {
        if {[llength $line] >= 2} {
            lappend places [lindex $line 0] [lindex $line 1]
        }
    }
    close $source
    if {[llength $places] < 4} {
        error "fewer than two stages in $::env(PICTURE_PATH)"
    }
    set xs [lmap {x y} $places {set x}]
    set ys [lmap {x y} $places {set y}]
    set margin 6.0
    set left [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set top [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
    set right [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
    set resolution 0.02
    save_image -area [list $left $bottom $right $top] -resolution $resolution $::env(PICTURE_OUT).png
    set draw "fill none stroke red stroke-width 3 polyline"
    foreach {x y} $places {
        append draw [format " %.0f,%.0f" [expr {($x - $left) / $resolution}] [expr {($top - $y) / $resolution}]]
    }
    lassign [lrange $places 0 1] x y
    append draw [format " fill red circle %.0f,%.0f %.0f,%.0f" [expr {($x - $left) / $resolution}] \
        [expr {($top - $y) / $resolution}] [expr {($x - $left) / $resolution + 8}] [expr {($top - $y) / $resolution}]]
    set file [open $::env(PICTURE_OUT).path.mvg w]
    puts $file $draw
    close $file
    puts "Picture: $::env(PICTURE_OUT).png with [expr {[llength $places] / 2}] stages"
    exit
}

# Draw the die with a margin for the pin marks
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set resolution 0.05
set margin [expr {0.03 * ([$die xMax] - [$die xMin])}]
set left [expr {[$die xMin] - $margin}]
set top [expr {[$die yMax] + $margin}]
set area [list [expr {$left / $units}] [expr {([$die yMin] - $margin) / $units}] \
    [expr {([$die xMax] + $margin) / $units}] [expr {$top / $units}]]
save_image -area $area -resolution $resolution $build_dir/reports/$stage.png
puts "Picture: $build_dir/reports/$stage.png"

# Ring the spare clusters
# Highlights need the GUI, so each cluster's centre is written as a ring for the picture rule to draw over the image.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
}
set rings $build_dir/reports/$stage.spares.mvg
file delete $rings
if {[dict size $clusters] > 0} {
    set pixel [expr {$resolution * $units}]
    set width [expr {([$die xMax] - [$die xMin] + 2 * $margin) / $pixel}]
    set radius [expr {0.012 * $width}]
    set draw [format "fill none stroke yellow stroke-width %.0f" [expr {0.003 * $width}]]
    foreach cluster [lsort -integer [dict keys $clusters]] {
        set sum_x 0.0
        set sum_y 0.0
        set points [dict get $clusters $cluster]
        foreach {x y} $points {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {($sum_x * 2 / [llength $points] - $left) / $pixel}]
        set y [expr {($top - $sum_y * 2 / [llength $points]) / $pixel}]
        append draw [format " circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + $radius}] $y]
    }
    set file [open $rings w]
    puts $file $draw
    close $file
    puts "Picture: [dict size $clusters] spare clusters ringed in $rings"
}
