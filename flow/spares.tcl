# Spare cells

# Every name here begins with spare_, since this file is sourced into a stage's own scope and must leave that
# stage's variables alone.

# Cluster mix
# Logic spares take RVT and the flop and tie cells LVT, as most of the design's cells of each kind do. The kit has
# no 2:1 mux, so an AO22 with a spare inverter on its select stands in for one. The flop is the plain DFFHQNx1,
# which has no scan pins: a metal-only change that uses it leaves a flop outside every scan chain and must list it
# as a full-scan exception. A spare SDFHx1 with SE and SI tied could be stitched into a chain by metal alone.
set spare_mix {
    inv   INVx1_ASAP7_75t_R    2
    buf   BUFx2_ASAP7_75t_R    1
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    aoi21 AOI21x1_ASAP7_75t_R  1
    aoi22 AOI22x1_ASAP7_75t_R  1
    oai21 OAI21x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R  1
    ao22  AO22x1_ASAP7_75t_R   1
    dff   DFFHQNx1_ASAP7_75t_L 1
    tiehi TIEHIx1_ASAP7_75t_L  1
    tielo TIELOx1_ASAP7_75t_L  1
}
set spare_tie_master TIELOx1_ASAP7_75t_L

# Cluster grid and reach of each level
# The core is cut into a grid of squares, each with a cluster in the middle of its free rows, and every point of the
# rows must lie within the distance (um) of a cluster's centre.
set spare_grids {
    issue_lane  {columns 4  rows 3 distance 19}
    exec_unit   {columns 5  rows 4 distance 13}
    issue_slice {columns 10 rows 5 distance 24}
}
# A square with less free row than this share is left to its neighbours and to the added clusters.
set spare_min_share 0.25
# Legalizing spreads a cluster by about this much, so the centres are planned this much closer (um).
set spare_spread 2.0
# A cluster whose cells stand farther than this from its centre (um) is taken as broken up.
set spare_max_spread 3.0
set spare_sample_step 1.0

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_grid [dict get $spare_grids $::level]
set spare_distance [dict get $spare_grid distance]
puts "spares: $::level, [dict get $spare_grid columns] x [dict get $spare_grid rows] squares, distance $spare_distance um"

# Check the starting state
foreach spare_inst [$spare_block getInsts] {
    if {[string match spare_* [$spare_inst getName]]} {
        error "spares: [$spare_inst getName] is already in the database"
    }
    if {[[$spare_inst getMaster] getType] eq "CORE_SPACER"} {
        error "spares: fill cell [$spare_inst getName] is still placed, remove the fill first"
    }
}
foreach {spare_kind spare_master spare_count} $spare_mix {
    if {[$spare_db findMaster $spare_master] eq "NULL"} {
        error "spares: no master $spare_master"
    }
}

# Check the block's placement on entry
# The stage may source this file before it legalizes cells of its own, which must not fail the spares. The whole
# block is then checked only if it was legal on entry, and the spares' own places are checked in any case.
set spare_entry_legal [expr {![catch {check_placement}]}]
if {!$spare_entry_legal} {
    puts "spares: the placement is not legal on entry, so only the spares' places will be checked"
}

# Sample the rows
# Each row is sampled along its middle, at its ends and every step between.
set spare_core [$spare_block getCoreArea]
set spare_x0 [$spare_core xMin]
set spare_y0 [$spare_core yMin]
set spare_columns [dict get $spare_grid columns]
set spare_rows [dict get $spare_grid rows]
set spare_square_width [expr {double([$spare_core xMax] - $spare_x0) / $spare_columns}]
set spare_square_height [expr {double([$spare_core yMax] - $spare_y0) / $spare_rows}]
set spare_step [to_dbu $spare_sample_step]
set spare_row_boxes {}
foreach spare_row [$spare_block getRows] {
    set spare_box [$spare_row getBBox]
    lappend spare_row_boxes [list [$spare_box yMin] [$spare_box xMin] [$spare_box xMax] [$spare_box yMax]]
}
set spare_row_boxes [lsort -integer -index 1 [lsort -integer -index 0 $spare_row_boxes]]
set spare_samples {}
set spare_square_area [dict create]
foreach spare_box $spare_row_boxes {
    lassign $spare_box spare_ylo spare_xlo spare_xhi spare_yhi
    set spare_y [expr {($spare_ylo + $spare_yhi) / 2}]
    for {set spare_x $spare_xlo} {$spare_x < $spare_xhi} {incr spare_x $spare_step} {
        lappend spare_samples $spare_x $spare_y
    }
    lappend spare_samples $spare_xhi $spare_y
    # Add up each square's row area
    set spare_j [expr {min($spare_rows - 1, int(($spare_y - $spare_y0) / $spare_square_height))}]
    for {set spare_i 0} {$spare_i < $spare_columns} {incr spare_i} {
        set spare_left [expr {$spare_x0 + $spare_i * $spare_square_width}]
        set spare_right [expr {$spare_left + $spare_square_width}]
        set spare_overlap [expr {min($spare_right, $spare_xhi) - max($spare_left, $spare_xlo)}]
        if {$spare_overlap > 0} {
            dict incr spare_square_area "$spare_j $spare_i" [expr {round($spare_overlap) * ($spare_yhi - $spare_ylo)}]
        }
    }
}

# Sort the samples into squares
set spare_square_samples [dict create]
foreach {spare_x spare_y} $spare_samples {
    set spare_i [expr {min($spare_columns - 1, int(($spare_x - $spare_x0) / $spare_square_width))}]
    set spare_j [expr {min($spare_rows - 1, int(($spare_y - $spare_y0) / $spare_square_height))}]
    dict lappend spare_square_samples "$spare_j $spare_i" $spare_x $spare_y
}

# Find the sample nearest the middle of a set of samples
proc spare_middle {samples} {
    set count [expr {[llength $samples] / 2}]
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $samples {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / $count}]
    set middle_y [expr {$sum_y / $count}]
    set best {}
    set best_distance Inf
    foreach {x y} $samples {
        set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y]
        }
    }
    return $best
}

# Place a cluster in each square with enough free row
set spare_full_area [expr {$spare_square_width * $spare_square_height}]
set spare_sites {}
foreach spare_square [lsort -dictionary [dict keys $spare_square_samples]] {
    if {[dict get $spare_square_area $spare_square] < $spare_min_share * $spare_full_area} {
        continue
    }
    lappend spare_sites [concat $spare_square [spare_middle [dict get $spare_square_samples $spare_square]]]
}
set spare_from_squares [llength $spare_sites]

# Add clusters where rows are still out of reach
# Each addition takes the first sample out of reach, and stands in the middle of the samples of its square that are
# out of reach, so that a cluster for the lane channel stands in the channel.
set spare_reach [expr {[to_dbu $spare_distance] - [to_dbu $spare_spread]}]
set spare_far {}
foreach {spare_x spare_y} $spare_samples {
    set spare_near 0
    foreach spare_site $spare_sites {
        if {hypot($spare_x - [lindex $spare_site 2], $spare_y - [lindex $spare_site 3]) <= $spare_reach} {
            set spare_near 1
            break
        }
    }
    if {!$spare_near} {
        lappend spare_far $spare_x $spare_y
    }
}
while {[llength $spare_far] > 0} {
    lassign $spare_far spare_x spare_y
    set spare_i [expr {min($spare_columns - 1, int(($spare_x - $spare_x0) / $spare_square_width))}]
    set spare_j [expr {min($spare_rows - 1, int(($spare_y - $spare_y0) / $spare_square_height))}]
    set spare_group {}
    foreach {spare_x spare_y} $spare_far {
        set spare_fi [expr {min($spare_columns - 1, int(($spare_x - $spare_x0) / $spare_square_width))}]
        set spare_fj [expr {min($spare_rows - 1, int(($spare_y - $spare_y0) / $spare_square_height))}]
        if {$spare_fi == $spare_i && $spare_fj == $spare_j} {
            lappend spare_group $spare_x $spare_y
        }
    }
    set spare_site [concat $spare_j $spare_i [spare_middle $spare_group]]
    lappend spare_sites $spare_site
    set spare_left {}
    foreach {spare_x spare_y} $spare_far {
        if {hypot($spare_x - [lindex $spare_site 2], $spare_y - [lindex $spare_site 3]) > $spare_reach} {
            lappend spare_left $spare_x $spare_y
        }
    }
    set spare_far $spare_left
}

# Number the clusters row by row
# Squares go from the south-west corner eastward, then one square north, and sites within a square by y and x.
set spare_sites [lsort -integer -index 2 $spare_sites]
set spare_sites [lsort -integer -index 3 $spare_sites]
set spare_sites [lsort -integer -index 1 $spare_sites]
set spare_sites [lsort -integer -index 0 $spare_sites]
puts "spares: [llength $spare_sites] clusters, $spare_from_squares in squares and\
    [expr {[llength $spare_sites] - $spare_from_squares}] added for reach"

# Note every cell as it stands
set spare_before [dict create]
foreach spare_inst [$spare_block getInsts] {
    dict set spare_before [$spare_inst getName] [list [$spare_inst getLocation] [$spare_inst getOrient] \
        [[$spare_inst getMaster] getName] [$spare_inst getPlacementStatus]]
}

# Create the clusters
# Each cluster's inputs, the flop's clock among them, hang on its own tie cell, so that no spare sits on a clock
# tree or a scan chain and none floats. The tie nets are new, so the stage must have opened the incremental global
# route before this file, or they get no guides.
set spare_cluster 0
set spare_insts {}
set spare_tie_nets {}
foreach spare_site $spare_sites {
    lassign $spare_site spare_j spare_i spare_x spare_y
    set spare_net [odb::dbNet_create $spare_block spare_${spare_cluster}_tie]
    lappend spare_tie_nets $spare_net
    set spare_tie [odb::dbInst_create $spare_block [$spare_db findMaster $spare_tie_master] spare_${spare_cluster}_tie_0]
    foreach spare_iterm [$spare_tie getITerms] {
        if {[[$spare_iterm getMTerm] getIoType] eq "OUTPUT"} {
            $spare_iterm connect $spare_net
        }
    }
    set spare_new [list $spare_tie]
    foreach {spare_kind spare_master spare_count} $spare_mix {
        for {set spare_n 0} {$spare_n < $spare_count} {incr spare_n} {
            set spare_inst [odb::dbInst_create $spare_block [$spare_db findMaster $spare_master] \
                spare_${spare_cluster}_${spare_kind}_$spare_n]
            foreach spare_iterm [$spare_inst getITerms] {
                set spare_mterm [$spare_iterm getMTerm]
                if {[$spare_mterm getIoType] eq "INPUT" && [$spare_mterm getSigType] ni {POWER GROUND}} {
                    $spare_iterm connect $spare_net
                }
            }
            lappend spare_new $spare_inst
        }
    }
    foreach spare_inst $spare_new {
        set spare_width [[$spare_inst getMaster] getWidth]
        $spare_inst setLocation [expr {$spare_x - $spare_width / 2}] $spare_y
        $spare_inst setPlacementStatus PLACED
        lappend spare_insts $spare_inst
    }
    incr spare_cluster
}

# Legalize the spares alone
set spare_locked {}
foreach spare_inst [$spare_block getInsts] {
    if {[$spare_inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$spare_inst getName]]} {
        $spare_inst setPlacementStatus LOCKED
        lappend spare_locked $spare_inst
    }
}
detailed_placement
foreach spare_inst $spare_locked {
    $spare_inst setPlacementStatus PLACED
}
if {$spare_entry_legal} {
    check_placement -verbose
}

# Check each spare's site and neighbours
set spare_row_sites [dict create]
foreach spare_row [$spare_block getRows] {
    set spare_box [$spare_row getBBox]
    dict lappend spare_row_sites [$spare_box yMin] [list [$spare_box xMin] [$spare_box xMax] [[$spare_row getSite] getWidth]]
}
set spare_neighbours [dict create]
foreach spare_inst [$spare_block getInsts] {
    if {[[$spare_inst getMaster] getType] ne "BLOCK" && [$spare_inst getPlacementStatus] ne "NONE"} {
        dict lappend spare_neighbours [[$spare_inst getBBox] yMin] $spare_inst
    }
}
foreach spare_inst $spare_insts {
    set spare_box [$spare_inst getBBox]
    set spare_on_site 0
    if {[dict exists $spare_row_sites [$spare_box yMin]]} {
        foreach spare_site [dict get $spare_row_sites [$spare_box yMin]] {
            lassign $spare_site spare_xlo spare_xhi spare_width
            if {[$spare_box xMin] >= $spare_xlo && [$spare_box xMax] <= $spare_xhi \
                    && ([$spare_box xMin] - $spare_xlo) % $spare_width == 0} {
                set spare_on_site 1
            }
        }
    }
    if {!$spare_on_site} {
        error "spares: [$spare_inst getName] stands on no row site"
    }
    foreach spare_other [dict get $spare_neighbours [$spare_box yMin]] {
        set spare_other_box [$spare_other getBBox]
        if {$spare_other ne $spare_inst && [$spare_box xMin] < [$spare_other_box xMax] \
                && [$spare_box xMax] > [$spare_other_box xMin]} {
            error "spares: [$spare_inst getName] overlaps [$spare_other getName]"
        }
    }
}

# Check that no other cell moved
foreach spare_inst [$spare_block getInsts] {
    set spare_name [$spare_inst getName]
    if {[string match spare_* $spare_name]} {
        continue
    }
    if {![dict exists $spare_before $spare_name]} {
        error "spares: cell $spare_name appeared while the spares were placed"
    }
    set spare_now [list [$spare_inst getLocation] [$spare_inst getOrient] [[$spare_inst getMaster] getName] \
        [$spare_inst getPlacementStatus]]
    if {$spare_now ne [dict get $spare_before $spare_name]} {
        error "spares: cell $spare_name changed from {[dict get $spare_before $spare_name]} to {$spare_now}"
    }
}
if {[dict size $spare_before] + [llength $spare_insts] != [llength [$spare_block getInsts]]} {
    error "spares: cells were removed while the spares were placed"
}

# Check that no spare stands under a macro, a partition, a halo or a blockage
set spare_keepouts {}
foreach spare_inst [$spare_block getInsts] {
    if {[[$spare_inst getMaster] getType] eq "BLOCK"} {
        set spare_box [$spare_inst getBBox]
        set spare_halo [$spare_inst getHalo]
        set spare_margin [expr {$spare_halo eq "NULL" ? {0 0 0 0} : \
            [list [$spare_halo xMin] [$spare_halo yMin] [$spare_halo xMax] [$spare_halo yMax]]}]
        lappend spare_keepouts [list [$spare_inst getName] \
            [expr {[$spare_box xMin] - [lindex $spare_margin 0]}] [expr {[$spare_box yMin] - [lindex $spare_margin 1]}] \
            [expr {[$spare_box xMax] + [lindex $spare_margin 2]}] [expr {[$spare_box yMax] + [lindex $spare_margin 3]}]]
    }
}
foreach spare_blockage [$spare_block getBlockages] {
    set spare_box [$spare_blockage getBBox]
    lappend spare_keepouts [list blockage [$spare_box xMin] [$spare_box yMin] [$spare_box xMax] [$spare_box yMax]]
}
foreach spare_inst $spare_insts {
    set spare_box [$spare_inst getBBox]
    foreach spare_keepout $spare_keepouts {
        lassign $spare_keepout spare_name spare_xlo spare_ylo spare_xhi spare_yhi
        if {[$spare_box xMin] < $spare_xhi && [$spare_box xMax] > $spare_xlo && [$spare_box yMin] < $spare_yhi \
                && [$spare_box yMax] > $spare_ylo} {
            error "spares: [$spare_inst getName] stands under $spare_name"
        }
    }
}

# Measure each cluster's spread and reach
set spare_centres {}
set spare_worst_spread 0.0
for {set spare_c 0} {$spare_c < $spare_cluster} {incr spare_c} {
    set spare_points {}
    foreach spare_inst $spare_insts {
        if {[string match spare_${spare_c}_* [$spare_inst getName]]} {
            set spare_box [$spare_inst getBBox]
            lappend spare_points [expr {([$spare_box xMin] + [$spare_box xMax]) / 2.0}] \
                [expr {([$spare_box yMin] + [$spare_box yMax]) / 2.0}]
        }
    }
    set spare_count [expr {[llength $spare_points] / 2}]
    set spare_sum_x 0.0
    set spare_sum_y 0.0
    foreach {spare_x spare_y} $spare_points {
        set spare_sum_x [expr {$spare_sum_x + $spare_x}]
        set spare_sum_y [expr {$spare_sum_y + $spare_y}]
    }
    set spare_cx [expr {$spare_sum_x / $spare_count}]
    set spare_cy [expr {$spare_sum_y / $spare_count}]
    lappend spare_centres $spare_cx $spare_cy
    foreach {spare_x spare_y} $spare_points {
        set spare_worst_spread [expr {max($spare_worst_spread, hypot($spare_x - $spare_cx, $spare_y - $spare_cy))}]
    }
}
set spare_worst 0.0
foreach {spare_x spare_y} $spare_samples {
    set spare_nearest Inf
    foreach {spare_cx spare_cy} $spare_centres {
        set spare_nearest [expr {min($spare_nearest, hypot($spare_x - $spare_cx, $spare_y - $spare_cy))}]
    }
    set spare_worst [expr {max($spare_worst, $spare_nearest)}]
}
puts [format "spares: widest cluster spread %.2f um, farthest row point %.2f um from a cluster (distance %s um)" \
    [to_microns $spare_worst_spread] [to_microns $spare_worst] $spare_distance]
if {[to_microns $spare_worst_spread] > $spare_max_spread} {
    error [format "spares: a cluster's cells stand up to %.2f um from its centre, over %s um" \
        [to_microns $spare_worst_spread] $spare_max_spread]
}
if {[to_microns $spare_worst] > $spare_distance} {
    error [format "spares: a row point lies %.2f um from the nearest cluster, over %s um" \
        [to_microns $spare_worst] $spare_distance]
}

# Connect the supplies and keep every spare as it is
global_connect
foreach spare_inst $spare_insts {
    foreach spare_iterm [$spare_inst getITerms] {
        if {[[$spare_iterm getMTerm] getSigType] in {POWER GROUND} && [$spare_iterm getNet] eq "NULL"} {
            error "spares: [$spare_inst getName]/[[$spare_iterm getMTerm] getName] has no supply"
        }
    }
    $spare_inst setDoNotTouch 1
}
foreach spare_net $spare_tie_nets {
    $spare_net setDoNotTouch 1
}

# Report the count of each kind
set spare_kinds [dict create]
foreach spare_inst $spare_insts {
    dict incr spare_kinds [lindex [split [$spare_inst getName] _] 2]
}
set spare_cells 0
foreach spare_name [dict keys $spare_before] {
    if {[[[$spare_block findInst $spare_name] getMaster] getType] ni {BLOCK CORE_WELLTAP CORE_SPACER}} {
        incr spare_cells
    }
}
puts [format "spares: %d cells in %d clusters, %.2f%% of the %d standard cells before them" [llength $spare_insts] \
    $spare_cluster [expr {100.0 * [llength $spare_insts] / $spare_cells}] $spare_cells]
puts "spares: [join [lmap {spare_kind spare_count} $spare_kinds {string cat $spare_kind " " $spare_count}] {, }]"
