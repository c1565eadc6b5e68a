# Floorplan check

# Read the inputs
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set level $::env(CHECK_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0

# Print a verdict
proc result {ok item detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-28s %s" $item $detail]
    } else {
        puts [format "FAIL  %-28s %s" $item $detail]
        incr failures
    }
}

# Plan of the floorplan
set plan_utilization {issue_lane 0.56 exec_unit 0.54}
set plan_layers {issue_lane {M2 M6} exec_unit {M2 M6} issue_slice {M2 M7}}
set plan_sides {
    issue_lane {
        right {*}
    }
    exec_unit {
        left {rd_valid[0:1] rd_dest_valid[0:1] rd_dest_tag[0:13] rd_src1_tag[0:13] rd_src2_tag[0:13]
              rd_payload[0:91] rd_src1_data[0:127] rd_src2_data[0:127] wb_valid[0:7] wb_tag[0:55]
              wb_data[0:511] core_clk rst_n scan_*}
        right {rd_valid[2:3] rd_load* rd_dest_valid[2:3] rd_dest_tag[14:27] rd_src1_tag[14:27]
               rd_src2_tag[14:27] rd_payload[92:183] rd_src1_data[128:255] rd_src2_data[128:255]
               wb_valid[8:15] wb_tag[56:111] wb_data[512:1023]}
        bottom {ld_data* res_word*}
    }
    issue_slice {
        top {disp_uop* disp_credit*}
        bottom {res_bus* ld_wake* ld_data*}
        left {s_axi_* core_clk axi_clk core_rst_n axi_rst_n scan_en scan_in* scan_out*}
    }
}
set plan_lane_orients {u_lane0 R0 u_lane1 MX u_lane2 MY u_lane3 R180}
set max_channel 10.0

# Match port patterns
proc port_matches {pattern name} {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
        return [expr {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $bus && $bit >= $low && $bit <= $high}]
    }
    return [string match $pattern $name]
}

proc planned_side {name} {
    global plan_sides level
    foreach {side patterns} [dict get $plan_sides $level] {
        foreach pattern $patterns {
            if {[port_matches $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

# Read the level's settings
set settings_dir $flow_dir
if {[info exists ::env(CHECK_SETTINGS)]} {
    set settings_dir [file normalize $::env(CHECK_SETTINGS)]
}
set settings_file $settings_dir/$level.tcl
if {![file exists $settings_file]} {
    set settings_file $flow_dir/$level.tcl
}
namespace eval settings [list source $settings_file]
puts "Floorplan check of $level, settings from $settings_file"

# Read ports from the netlist
proc netlist_ports {file} {
    set source [open $file]
    set text [read $source]
    close $source
    set ports {}
    set body [string range $text [string first "module $::level" $text] end]
    set body [string range $body 0 [string first endmodule $body]]
    foreach {match direction range name} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\]\s+)?\\?([\w$]+)\s*;} $body] {
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        } else {
            lappend ports $name
        }
    }
    return $ports
}

# Check settings against plan
set layers [list $settings::min_routing_layer $settings::max_routing_layer]
result [expr {$layers eq [dict get $plan_layers $level]}] routing_layers_settings "$layers, planned [dict get $plan_layers $level]"
if {[dict exists $plan_utilization $level]} {
    set target [dict get $plan_utilization $level]
    result [expr {abs($settings::target_utilization - $target) < 0.005}] utilization_target_settings \
        "$settings::target_utilization, planned $target"
}

set netlist $repo_dir/build/$level/synth.v
if {[info exists ::env(CHECK_NETLIST)]} {
    set netlist $::env(CHECK_NETLIST)
}
if {![file exists $netlist]} {
    result 0 pin_groups_settings "no netlist $netlist to read the ports from"
} else {
    set wrong {}
    set unplanned {}
    set grouped [dict create]
    foreach port [netlist_ports $netlist] {
        set side [planned_side $port]
        if {$side eq ""} {
            lappend unplanned $port
            continue
        }
        foreach {group edge span fractions patterns} $settings::pin_groups {
            set found 0
            foreach pattern $patterns {
                if {[port_matches $pattern $port]} {
                    set found 1
                }
            }
            if {$found} {
                dict set grouped $port $edge
                if {$edge ne $side} {
                    lappend wrong "$port in $group on $edge"
                }
                break
            }
        }
    }
    set ungrouped [expr {[llength [netlist_ports $netlist]] - [dict size $grouped] - [llength $unplanned]}]
    result [expr {[llength $wrong] == 0 && [llength $unplanned] == 0 && $ungrouped == 0}] pin_groups_settings \
        "[dict size $grouped] ports grouped, $ungrouped in no group, off plan: [lrange [concat $unplanned $wrong] 0 4]"
}

if {$level eq "issue_slice"} {
    result [expr {$settings::lane_channel <= $max_channel && $settings::exec_channel <= $max_channel}] channels_settings \
        "lane $settings::lane_channel um, exec $settings::exec_channel um, at most $max_channel"
    result [expr {$settings::lane_orients eq [dict values $plan_lane_orients]}] lane_orients_settings $settings::lane_orients
}

set chains [lmap {name clock scan_in scan_out} $settings::scan_chains {set clock}]
set planned_chains [expr {$level eq "issue_slice" ? {core_clk axi_clk} : {core_clk}}]
result [expr {$chains eq $planned_chains}] scan_chains_settings "one chain per clock: $chains"

# Check the database
if {![info exists ::env(CHECK_DB)]} {
    puts "\n$failures failed"
    exit [expr {$failures > 0}]
}
if {![file exists $::env(CHECK_DB)]} {
    result 0 database "missing $::env(CHECK_DB)"
    puts "\n$failures failed"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
# Apply a test case's faults
if {[info exists ::env(CHECK_EDIT)]} {
    puts "Editing the database with $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc to_dbu_value {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc inside {box outer} {
    return [expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin] \
        && [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Check utilization
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
set target [expr {[dict exists $plan_utilization $level] ? [dict get $plan_utilization $level] : $settings::target_utilization}]
result [expr {abs($utilization - $target) <= $settings::utilization_tolerance}] utilization \
    [format "%.1f%%, target %.1f%% within %.0f points" [expr {100 * $utilization}] [expr {100 * $target}] \
        [expr {100 * $settings::utilization_tolerance}]]

# Check routing layers
set tech [$block getTech]
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set planned [dict get $plan_layers $level]
result [expr {$low == [[$tech findLayer [lindex $planned 0]] getRoutingLevel] \
    && $high == [[$tech findLayer [lindex $planned 1]] getRoutingLevel]}] routing_layers "levels $low to $high, planned $planned"

# Check pin sides
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr count
    set box [$bterm getBBox]
    set distances [dict create left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {[dict get $distances $edge] > 0 || $edge ne [planned_side [$bterm getName]]} {
        lappend wrong "[$bterm getName] on $edge"
    }
}
result [expr {[llength $wrong] == 0}] pin_sides "$count pins, off plan: [lrange $wrong 0 4]"

# Check macro grid
proc on_grid {inst} {
    global block
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    lassign [$inst getLocation] x y
    return [expr {($x - [[$block getCoreArea] xMin]) % [$site getWidth] == 0 \
        && ($y - [[$block getCoreArea] yMin]) % [$site getHeight] == 0}]
}

proc pins_on_tracks {inst layer_name} {
    global block
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    lassign [$grid getGridPatternY 0] origin count step
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq $layer_name && ([$box yCenter] - $origin) % $step != 0} {
                return 0
            }
        }
    }
    return 1
}

proc pin_side {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            set pin [$iterm getBBox]
            return [expr {[$pin xCenter] < [$box xCenter] ? "left" : "right"}]
        }
    }
    return ""
}

if {$level eq "issue_lane"} {
    set regfiles {}
    set payload ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $settings::regfile_master && [regexp {copy_r(\d+)_w(\d+)} [$inst getName] -> port copy]} {
            lappend regfiles [list $port $copy $inst]
        }
        if {[[$inst getMaster] getName] eq $settings::payload_master && [string match *u_payload* [$inst getName]]} {
            set payload $inst
        }
    }
    result [expr {[llength $regfiles] == 8 && $payload ne ""}] macros_found "[llength $regfiles] register files, payload [expr {$payload ne ""}]"

    set bad {}
    foreach item [concat $regfiles [list [list - - $payload]]] {
        set inst [lindex $item 2]
        if {$inst eq ""} {
            continue
        }
        if {![inside [$inst getBBox] $core] || ![on_grid $inst] || ![pins_on_tracks $inst M4] \
            || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend bad [$inst getName]
        }
    }
    result [expr {[llength $bad] == 0}] macros_inside_on_grid "off core, grid, tracks or fixed status: $bad"

    # Check macro arrangement
    set bad {}
    set pin_x [expr {[$die xMax]}]
    foreach port {0 1} {
        set copies [lmap item $regfiles {expr {[lindex $item 0] == $port ? [lindex $item 2] : [continue]}}]
        set columns [lsort -integer -unique [lmap inst $copies {[$inst getBBox] xMin}]]
        if {[llength $copies] != 4 || [llength $columns] != 2} {
            lappend bad "read port $port not in two columns"
            continue
        }
        foreach inst $copies {
            set column [lsearch $columns [[$inst getBBox] xMin]]
            set want [expr {$column == 0 ? "right" : "left"}]
            set orient [expr {$column == 0 ? "MY" : "R0"}]
            if {[pin_side $inst] ne $want || [$inst getOrient] ne $orient} {
                lappend bad "[$inst getName] [$inst getOrient] pins $want expected"
            }
        }
        set rows [lsort -integer -unique [lmap inst $copies {[$inst getBBox] yMin}]]
        if {[llength $rows] != 2} {
            lappend bad "read port $port not in two rows"
        }
    }
    set macro_right [tcl::mathfunc::max {*}[lmap item $regfiles {[[lindex $item 2] getBBox] xMax}]]
    set macro_left [tcl::mathfunc::min {*}[lmap item $regfiles {[[lindex $item 2] getBBox] xMin}]]
    if {$macro_left - [$core xMin] > [$core xMax] - $macro_right} {
        lappend bad "register files not at the edge away from the pins"
    }
    if {$payload ne "" && ([$payload getOrient] ne "MY" || [[$payload getBBox] xMin] < $macro_right)} {
        lappend bad "payload not between the register files and the pins, pins toward the queue"
    }
    result [expr {[llength $bad] == 0}] macro_arrangement "[lrange $bad 0 3]"

    # Check halos and keep-outs
    set halo_x [to_dbu_value $settings::macro_halo_x]
    set bad_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach item [concat $regfiles [list [list - - $payload]]] {
            set macro [[lindex $item 2] getBBox]
            if {[overlaps $box [expr {[$macro xMin] - $halo_x + 1}] [$macro yMin] [expr {[$macro xMax] + $halo_x - 1}] [$macro yMax]]} {
                incr bad_rows
            }
        }
    }
    result [expr {$bad_rows == 0}] macro_halos "$bad_rows rows inside a halo of $settings::macro_halo_x um"
    set missing {}
    foreach item [concat $regfiles [list [list - - $payload]]] {
        set inst [lindex $item 2]
        set macro [$inst getBBox]
        set found 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set gap [expr {[pin_side $inst] eq "left" ? [$macro xMin] - [$box xMax] : [$box xMin] - [$macro xMax]}]
            if {$gap >= 0 && $gap < 2 * $halo_x && [$box yMin] <= [$macro yMin] && [$box yMax] >= [$macro yMax]} {
                set found 1
            }
        }
        if {!$found} {
            lappend missing [$inst getName]
        }
    }
    result [expr {[llength $missing] == 0}] keep_outs "macros without a keep-out at their pins: $missing"
}

# Check scan chains
proc loads_through_buffers {net} {
    set loads {}
    set bterms {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend bterms [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $bterms]
}

proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver getFirstInput]
        }
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_port_of $inst] $inst
    }
}
set plain [lmap inst [concat {*}[dict values $flops]] {expr {[string match SDF* [[$inst getMaster] getName]] ? [continue] : [$inst getName]}}]
result [expr {[llength $plain] == 0}] scan_flops "flops without scan: [lrange $plain 0 4]"

set scan_enable [[$block findBTerm scan_en] getNet]
lassign [loads_through_buffers $scan_enable] enable_loads
set enabled [dict create]
foreach iterm $enable_loads {
    dict set enabled [[$iterm getInst] getId] [[$iterm getMTerm] getName]
}
set unenabled 0
foreach inst [concat {*}[dict values $flops]] {
    if {![dict exists $enabled [$inst getId]] || [dict get $enabled [$inst getId]] ne "SE"} {
        incr unenabled
    }
}
result [expr {$unenabled == 0}] scan_enable "$unenabled scan flops with SE off scan_en"

foreach {name clock scan_in scan_out} $settings::scan_chains {
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set ended ""
    set fault ""
    set last ""
    set visited [dict create]
    while {$fault eq "" && $ended eq ""} {
        lassign [loads_through_buffers $net] loads outputs
        set next [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
        if {[llength $next] == 0 && $scan_out in $outputs} {
            set ended $scan_out
        } elseif {[llength $next] != 1} {
            set fault "[llength $next] scan inputs after [expr {$last eq "" ? $scan_in : [$last getName]}]"
        } else {
            set last [[lindex $next 0] getInst]
            if {[dict exists $visited [$last getId]]} {
                set fault "loop at [$last getName]"
            }
            dict set visited [$last getId] 1
            incr length
            set net [[$last findITerm QN] getNet]
            if {$net eq "NULL"} {
                set fault "[$last getName] QN open"
            }
        }
    }
    set domain [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
    set strays [lmap inst $domain {expr {[dict exists $visited [$inst getId]] ? [continue] : [$inst getName]}}]
    set ends_on_sync [expr {$last ne "" && [regexp $settings::sync_first_stage [$last getName]]}]
    result [expr {$fault eq "" && [llength $strays] == 0 && !$ends_on_sync}] "scan_chain_$name" \
        "$length flops from $scan_in to $scan_out on $clock, [llength $strays] off the chain [lrange $strays 0 2] $fault[expr {$ends_on_sync ? ", ends on a synchronizer's first stage" : ""}]"
}

# Check top partitions
if {$level eq "issue_slice"} {
    set bad {}
    dict for {name orient} $plan_lane_orients {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
            lappend bad $name
        }
    }
    set box [dict create]
    foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_exec} {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set box $name [$inst getBBox]
        }
    }
    if {[dict size $box] == 5} {
        lassign [lmap name {u_lane0 u_lane1 u_lane2 u_lane3 u_exec} {dict get $box $name}] l0 l1 l2 l3 ex
        if {!([$l0 yMin] >= [$l1 yMax] && [$l2 yMin] >= [$l3 yMax] && [$l0 xMax] <= [$ex xMin] \
            && [$l1 xMax] <= [$ex xMin] && [$ex xMax] <= [$l2 xMin] && [$ex xMax] <= [$l3 xMin])} {
            lappend bad "arrangement"
        }
        result [expr {[llength $bad] == 0}] partitions "lanes 0 and 1 west, 2 and 3 east, exec between: off plan $bad"
        set gaps [dict create \
            lane0_lane1 [expr {[$l0 yMin] - [$l1 yMax]}] lane2_lane3 [expr {[$l2 yMin] - [$l3 yMax]}] \
            lane0_exec [expr {[$ex xMin] - [$l0 xMax]}] lane1_exec [expr {[$ex xMin] - [$l1 xMax]}] \
            exec_lane2 [expr {[$l2 xMin] - [$ex xMax]}] exec_lane3 [expr {[$l3 xMin] - [$ex xMax]}]]
        set wide [dict filter $gaps script {pair gap} {expr {$gap > $max_channel * $dbu || $gap < 0}}]
        result [expr {[dict size $wide] == 0}] channels \
            [join [lmap {pair gap} $gaps {format "%s %.2f" $pair [expr {double($gap) / $dbu}]}] ", "]

        # Measure top regions
        set left [expr {max([$l0 xMax], [$l1 xMax])}]
        set right [expr {min([$l2 xMin], [$l3 xMin])}]
        set regions [dict create north [list $left [$ex yMax] $right [$core yMax]] south [list $left [$core yMin] $right [$ex yMin]]]
        set cell_area [dict create north 0.0 south 0.0 elsewhere 0.0]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set where elsewhere
            dict for {name region} $regions {
                lassign $region x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set where $name
                }
            }
            dict set cell_area $where [expr {[dict get $cell_area $where] + double([$master getWidth]) * [$master getHeight]}]
        }
        set text {}
        dict for {name region} $regions {
            lassign $region x0 y0 x1 y1
            set region_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
            lappend text [format "%s %.0f um2 holds %.0f um2 (%.0f%%)" $name [expr {$region_area / $dbu / $dbu}] \
                [expr {[dict get $cell_area $name] / $dbu / $dbu}] [expr {100 * [dict get $cell_area $name] / $region_area}]]
        }
        lappend text [format "elsewhere %.0f um2" [expr {[dict get $cell_area elsewhere] / $dbu / $dbu}]]
        result [expr {[dict get $cell_area north] > 0 && [dict get $cell_area south] > 0}] top_regions [join $text ", "]
    } else {
        result 0 partitions "missing partitions: [dict keys $box]"
    }

    # Trace the AXI domain
    set queue [list [[$block findBTerm axi_clk] getNet]]
    foreach inst [dict get $flops axi_clk] {
        set output [$inst findITerm QN]
        if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
    set seen [dict create]
    set reached {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend reached "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {![$master isSequential] || [string match ICG* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    result [expr {[llength $reached] == 0}] axi_paths "partition pins reached from axi_clk: [lrange $reached 0 4]"
}

puts "\n$failures failed"
exit [expr {$failures > 0}]
