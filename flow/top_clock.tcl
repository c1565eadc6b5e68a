# Top clock trees

# Clock tree settings
# LVT buffers, as in the partitions, estimated on M5.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_buffer BUFx12f_ASAP7_75t_L
set branch_buffer BUFx8_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 45
# A repeater goes in every 50 um of hand-built wire, which keeps its slew near that of the tree below.
set trunk_span 50.0
# Branches are balanced to within this of the top's registers, counted with the partitions' own latency.
set balance_tolerance 8.0

# Timing repair
# Hold keeps 15 ps in hand. Flat timing counts the input budgets from the mean of every register, the partitions'
# too, which sits earlier than the top's own at the fast corner: with 8 ps in hand disp_uop missed hold there by
# 5.6 ps, with 15 ps the top's paths met.
set setup_margin 10
set hold_margin 15

stage_banner "top clock trees"
read_libraries {slow fast}
read_db $build_dir/3_place.odb
read_sdc $build_dir/synth.sdc
set_layout_defaults
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

proc centre_of {box} {
    return [list [$box xCenter] [$box yCenter]]
}

# Find the clock objects
proc port_clock_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $name"
    }
    return [$bterm getNet]
}

proc partition_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Every load of a port's net but the partitions is a sink of the top's tree: registers and clock gates.
proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc gate_outputs {sinks} {
    set nets {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    return $nets
}

# Place a clock buffer
# It takes a place on the rows near the point asked for, and keeps it through later legalizing.
proc add_clock_buffer {name master xy input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
    return $inst
}

proc buffer_output {inst} {
    return [[$inst findITerm Y] getNet]
}

# Run a clock wire from a driver's net to a point
# Repeaters go in every trunk_span along the straight line, and the last one stands at the point.
proc clock_run {name net from to master} {
    global trunk_span
    lassign $from x0 y0
    lassign $to x1 y1
    set length [to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set stages [expr {max(1, int(ceil($length / $trunk_span)))}]
    set inst ""
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
        set y [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
        set inst [add_clock_buffer ${name}_$stage $master [list $x $y] $net]
        set net [buffer_output $inst]
    }
    puts [format "  %-16s %5.1f um in %d stages" $name $length $stages]
    return $inst
}

proc move_sinks {sinks net} {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}

proc sink_centre {sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [centre_of [[$iterm getInst] getBBox]] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set count [llength $sinks]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Read a partition's internal clock latency
# The timing view gives the latest register's delay behind the clock pin as max_clock_tree_path; it is read at the
# table's 20 ps slew, near what the branch buffers give.
proc model_clock_latency {master corner} {
    set source [open [partition_dir $master]/$master.$corner.lib]
    set text [read $source]
    close $source
    set start [string first {pin("core_clk")} $text]
    set arc [string first {timing_type : max_clock_tree_path} $text $start]
    if {$start < 0 || $arc < 0} {
        error "no max_clock_tree_path on core_clk in the $corner view of $master"
    }
    if {![regexp {cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"} [string range $text $arc end] -> values]} {
        error "no cell_rise table for the clock tree path of $master"
    }
    return [lindex [split $values ,] 3]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Query the design
set core_net [port_clock_net core_clk]
set axi_net [port_clock_net axi_clk]
set partition_pins [partition_clock_pins $core_net]
set core_sinks [register_sinks $core_net]
set axi_sinks [register_sinks $axi_net]
puts "Clock sinks: [llength $partition_pins] partition pins and [llength $core_sinks] top sinks on core_clk,\
    [llength $axi_sinks] on axi_clk"
if {[llength $partition_pins] != 5} {
    error "expected five partition clock pins on core_clk, found [llength $partition_pins]"
}

set lane0 [[$block findInst u_lane0] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]
set exec [[$block findInst u_exec] getBBox]
set channel_y [expr {([$lane1 yMax] + [$lane0 yMin]) / 2}]
set centre_x [expr {([$lane0 xMax] + [$exec xMin]) / 2}]
set step [to_dbu 2.0]

# Build the core trunk
# core_clk runs from the west pin along the channel between lanes 0 and 1 to the channel's east end at the exec's
# west edge, where it splits north and south of the exec and to the exec's pin.
puts "Core trunk"
set port_xy [centre_of [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]]
set root [add_clock_buffer clock_root $trunk_buffer [list [expr {[lindex $port_xy 0] + $step}] $channel_y] $core_net]
foreach iterm [concat $partition_pins $core_sinks] {
    $iterm disconnect
}
set centre [clock_run clock_trunk [buffer_output $root] [$root getLocation] [list $centre_x $channel_y] $trunk_buffer]
set centre_net [buffer_output $centre]

# Split at the centre
set north [add_clock_buffer clock_north $trunk_buffer [list $centre_x [expr {[$exec yMax] + $step}]] $centre_net]
set south [add_clock_buffer clock_south $trunk_buffer [list $centre_x [expr {[$exec yMin] - $step}]] $centre_net]

# Branch to each partition pin
# Each pin gets a buffer of its own beside it, so that its delay can be padded alone. Lanes 2 and 3 are reached
# through the regions north and south of the exec, since M7 alone crosses it and runs north to south.
puts "Partition branches"
set branches [dict create]
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set inst_box [[$iterm getInst] getBBox]
    set toward [expr {$pin_x > [$inst_box xCenter] ? $step : -$step}]
    set target [list [expr {$pin_x + $toward}] $pin_y]
    if {$name eq "u_exec"} {
        set driver $centre
    } elseif {$pin_y > $channel_y} {
        set driver $north
    } else {
        set driver $south
    }
    set last [clock_run clock_$name [buffer_output $driver] [$driver getLocation] $target $branch_buffer]
    $iterm connect [buffer_output $last]
    dict set branches $name [list $iterm $last]
}

# Group the top's registers north and south of the channel
# Each group hangs from its own root, which the tree builder grows into a tree.
puts "Register groups"
set groups [dict create]
foreach side {north south} driver [list $north $south] {
    set sinks [lmap iterm $core_sinks {
        set y [lindex [centre_of [[$iterm getInst] getBBox]] 1]
        expr {($side eq "north") == ($y >= $channel_y) ? $iterm : [continue]}
    }]
    set group_root [clock_run clock_${side}_group [buffer_output $driver] [$driver getLocation] \
        [sink_centre $sinks] $trunk_buffer]
    set group_net [buffer_output $group_root]
    foreach iterm $sinks {
        $iterm connect $group_net
    }
    dict set groups $side [list $group_root $sinks]
    puts [format "  %-16s %d sinks" $side [llength $sinks]]
}

# Give axi_clk a root of its own in the AXI block
set axi_root [add_clock_buffer clock_axi_root $trunk_buffer [sink_centre $axi_sinks] $axi_net]
move_sinks $axi_sinks [buffer_output $axi_root]
global_connect
detailed_placement

# Build the register trees
# The nets behind the clock gates are grown first, so that the group roots are then grown against the time behind
# the gates. Grown together, each gated branch came some 100 ps behind the registers beside its gate. Only these
# nets are grown, so the trunk and branches stay as built.
set gated [lmap net [gate_outputs [concat $core_sinks $axi_sinks]] {$net getName}]
puts "Clock tree: growing [llength $gated] nets behind clock gates"
clock_tree_synthesis -clk_nets $gated -buf_list $clock_buffers -root_buf $trunk_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
set roots [list [buffer_output [lindex [dict get $groups north] 0]] [buffer_output [lindex [dict get $groups south] 0]] \
    [buffer_output $axi_root]]
puts "Clock tree: growing the [llength $roots] register group roots"
clock_tree_synthesis -clk_nets [lmap net $roots {$net getName}] -buf_list $clock_buffers -root_buf $trunk_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the registers behind a root
# The walk passes buffers, inverters and clock gates and ends at registers.
proc registers_behind {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && ![$master isBlock]} {
                lappend pins [pin_name $iterm]
            }
        }
    }
    return $pins
}

# Measure each partition's flat arrival
# The pin's arrival plus the internal latency from the partition's slow timing view.
set latencies [dict create]
dict for {name branch} $branches {
    set master [[[lindex $branch 0] getInst] getMaster]
    dict set latencies $name [model_clock_latency [$master getName] slow]
}

proc flat_arrival {name} {
    global branches latencies
    return [expr {[latest_arrival [pin_name [lindex [dict get $branches $name] 0]]] + [dict get $latencies $name]}]
}

proc report_balance {title} {
    global branches core_pins axi_pins
    set core_mean [mean_arrival $core_pins]
    lassign [arrival_spread $core_pins] first last
    puts [format "Balance %s: top core registers %.1f ps (%.1f to %.1f), axi registers %.1f ps" $title $core_mean \
        $first $last [mean_arrival $axi_pins]]
    if {[info exists ::crossing_pins]} {
        puts [format "  crossing core registers %.1f ps" [mean_arrival $::crossing_pins]]
    }
    dict for {name branch} $branches {
        puts [format "  %-8s pin %6.1f ps, registers %6.1f ps, %+6.1f ps from the top's" $name \
            [latest_arrival [pin_name [lindex $branch 0]]] [flat_arrival $name] [expr {[flat_arrival $name] - $core_mean}]]
    }
}

# Delay one clock pin by a buffer in front of it
proc pad_pin {name iterm} {
    global pad_buffer padding step
    dict incr padding $name
    set index [dict get $padding $name]
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    return [insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [pin_name $iterm]] \
        -location [list [to_microns $x] [to_microns [expr {$y + $step}]]] \
        -buffer_name clock_pad_${name}_$index -net_name clock_pad_${name}_${index}_out]
}

# Pad clock pins where that brings a gap nearer to zero
# A pad that overshoots further than the gap it closes is taken out again, since each pad is a step of 20 ps or so.
proc try_pad {name iterms gap} {
    global padding
    set before [{*}$gap]
    set pads [lmap iterm $iterms {pad_pin $name $iterm}]
    estimate_parasitics -placement
    if {abs([{*}$gap]) < abs($before)} {
        return 1
    }
    remove_buffers $pads
    dict incr padding $name -[llength $pads]
    estimate_parasitics -placement
    return 0
}

set core_pins [registers_behind $core_net]
set axi_pins [registers_behind $axi_net]
puts "Clock registers: [llength $core_pins] on core_clk, [llength $axi_pins] on axi_clk"
set padding [dict create]
report_balance "after the register trees"

# Balance the branches
# The partitions' registers sit 130 to 190 ps behind their pins, more than the top's register trees, so the group
# roots get delay until the top's registers come level with the latest partition. Early partition branches are then
# padded up to the top's registers, and axi_clk up to the core registers that it exchanges data with. One pass
# serves: a second one only chased each pad's step of about 20 ps upward, and added 50 ps of latency for no better
# balance.
proc top_gap {} {
    global branches core_pins
    set latest [tcl::mathfunc::max {*}[lmap name [dict keys $branches] {flat_arrival $name}]]
    return [expr {$latest - [mean_arrival $core_pins]}]
}

proc branch_gap {name} {
    global core_pins
    return [expr {[mean_arrival $core_pins] - [flat_arrival $name]}]
}

proc axi_gap {} {
    global crossing_pins axi_pins
    return [expr {[mean_arrival $crossing_pins] - [mean_arrival $axi_pins]}]
}

# Find the core registers that exchange data with axi_clk
# axi_clk is balanced to these alone, since its registers meet core_clk only there.
proc crossing_register_pins {} {
    set pins {}
    foreach {from to} {axi_clk core_clk core_clk axi_clk} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 5000 -endpoint_path_count 1] {
            set pin [expr {$to eq "core_clk" ? [get_property $path endpoint] : [get_property $path startpoint]}]
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
            if {$clock_pin ne ""} {
                lappend pins [get_full_name $clock_pin]
            }
        }
    }
    return [lsort -unique $pins]
}

proc balance_branches {} {
    global branches groups axi_root balance_tolerance
    set added 0
    set roots [lmap side {north south} {[lindex [dict get $groups $side] 0] findITerm A}]
    for {set round 0} {$round < 12} {incr round} {
        if {[top_gap] <= $balance_tolerance || ![try_pad group $roots top_gap]} {
            break
        }
        incr added 2
    }
    dict for {name branch} $branches {
        set input [[lindex $branch 1] findITerm A]
        for {set round 0} {$round < 12} {incr round} {
            if {[branch_gap $name] <= $balance_tolerance || ![try_pad $name [list $input] [list branch_gap $name]]} {
                break
            }
            incr added
        }
    }
    for {set round 0} {$round < 12} {incr round} {
        if {[axi_gap] <= $balance_tolerance || ![try_pad axi [list [$axi_root findITerm A]] axi_gap]} {
            break
        }
        incr added
    }
    return $added
}

set crossing_pins [crossing_register_pins]
puts "Clock crossing: [llength $crossing_pins] core registers exchange data with axi_clk"
puts "Balance: [balance_branches] buffers added"
report_balance "after padding"
puts "Clock padding: [dict size $padding] branches, [tcl::mathfunc::max 0 {*}[dict values $padding]] buffers at most"
detailed_placement

# Keep the hand-built tree
set hand_built [lmap inst [$block getInsts] {expr {[string match clock_* [$inst getName]] ? [$inst getName] : [continue]}}]
set_dont_touch [get_cells $hand_built]
puts "Clock tree: [llength $hand_built] hand-placed trunk, branch and padding buffers kept"

# Time against the built tree
set ::clock_tree_built 1
read_sdc $build_dir/synth.sdc
set_propagated_clock [all_clocks]

# Free scan_en
# Repair then sees the shift paths' hold and builds the enable's buffer tree for its 2,300 loads.
unset_case_analysis [get_ports scan_en]

# Buffer the ports
buffer_ports
detailed_placement

# Repair after the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report skew and insertion delay
proc report_top_clocks {stage} {
    global branches core_pins axi_pins
    lassign [arrival_spread $core_pins] core_first core_last
    lassign [arrival_spread $axi_pins] axi_first axi_last
    set text [format "%s core_registers %d\ncore_arrival_ps %.1f to %.1f\ncore_mean_ps %.1f\naxi_registers %d\naxi_arrival_ps %.1f to %.1f\naxi_mean_ps %.1f" \
        $stage [llength $core_pins] $core_first $core_last [mean_arrival $core_pins] \
        [llength $axi_pins] $axi_first $axi_last [mean_arrival $axi_pins]]
    dict for {name branch} $branches {
        append text [format "\n%s_pin_ps %.1f\n%s_flat_ps %.1f" $name [latest_arrival [pin_name [lindex $branch 0]]] \
            $name [flat_arrival $name]]
    }
    write_report $stage.clock.rpt $text
    report_clock_skew -include_internal_latency -digits 1 > $::report_dir/$stage.skew.rpt
    report_clock_skew -hold -include_internal_latency -digits 1 >> $::report_dir/$stage.skew.rpt
}

proc report_scan_enable {stage} {
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    set buffers 0
    set loads 0
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend queue [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
            } else {
                incr loads
            }
        }
    }
    write_report $stage.scan_enable.rpt [format "%s scan_en_buffers %d\nscan_en_loads %d" $stage $buffers $loads]
}

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack cts
report_worst_hold cts
report_top_clocks cts
report_utilization_figures cts
set slvt_share [report_slvt_share cts]
set_case_analysis 1 [get_ports scan_en]
report_worst_hold cts_shift
report_scan_enable cts
write_stage 4_cts
write_report cts.runtime.rpt "cts runtime_s [expr {[clock seconds] - $start}]"

if {$slvt_share > $max_slvt_share} {
    error [format "SLVT cells are %.1f%% of cells, over the %.0f%% limit" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
