# Clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_tree.tcl
set start [clock seconds]

# Build the top's trees by its own script
if {$level eq "issue_slice"} {
    source $flow_dir/top_clock.tcl
    exit
}

stage_banner "clock tree"
read_libraries {slow fast}
read_db $build_dir/3_place.odb
read_sdc $build_dir/synth.sdc
set_layout_defaults
set block [ord::get_db_block]

# Estimate clock wires on the tree's layer
# The platform's estimate is M1's resistance, nearly three times that of M5, and would size the tree for wires it
# will not get.
set_wire_rc -clock -layer $clock_wire_layer

# Take the macros off the clock
# The builder would give them a tree of their own, balanced to nothing, so they join the register tree once it stands.
set held_pins {}
foreach net [clock_source_nets] {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend held_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}
puts "Clock tree: [llength $held_pins] macro clock pins held back"

# Build the register tree
# Limits that only this router takes come from its hooks.
if {![info exists clock_tree_options]} {
    set clock_tree_options {}
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
estimate_parasitics -placement
set registers [register_clock_pins]
set register_mean [mean_arrival $registers]
puts [format "Clock tree: %d registers, mean arrival %.1f ps" [llength $registers] $register_mean]

# Hang the macros on the register tree
# Each macro gets a buffer at its clock pins, whose 25 fF each would slow any shared wire. The buffers hang from the
# tree net whose arrival, plus the branch's own delay, brings the macros the lead ahead of the registers' mean. Taps
# are the clock port's net and the inner nets, which drive only tree buffers, so that no register shares a wire
# with the branch. A trunk buffer in front of the branch added 40 to 60 ps at SS and brought the macros at most
# 35 ps ahead from any tap.
if {[llength $held_pins] > 0} {
    set macros [dict create]
    foreach item $held_pins {
        dict lappend macros [[lindex $item 0] getName] $item
    }
    set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
    set branch {}
    dict for {macro items} $macros {
        set index [llength $branch]
        set net [odb::dbNet_create $block macro_clock_$index]
        set sum_x 0
        set sum_y 0
        foreach item $items {
            lassign $item inst pin
            set iterm [$inst findITerm $pin]
            $iterm connect $net
            incr sum_x [[$iterm getBBox] xCenter]
            incr sum_y [[$iterm getBBox] yCenter]
        }
        set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
        $buffer setPlacementStatus PLACED
        lappend branch $buffer
    }
    global_connect
    detailed_placement
    puts "Clock tree: [llength $branch] macro buffers for [llength $held_pins] pins"

    # Pick the tap
    # Each tap changes the load on the tree, so taps are tried from the earliest on and the lead is measured on each,
    # until it falls short of the one wanted.
    set macro_pins [lmap item $held_pins {lassign $item inst pin; string cat [$inst getName] / $pin}]
    set taps {}
    foreach net [clock_nets] {
        set inner 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set inner 0
            }
        }
        if {$inner && ![string match macro_clock* [$net getName]]} {
            lappend taps [list [$net getName] [net_arrival $net]]
        }
    }
    set best ""
    foreach item [lsort -real -index 1 $taps] {
        set tap [lindex $item 0]
        foreach buffer $branch {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [$block findNet $tap]
        }
        estimate_parasitics -placement
        lassign [arrival_spread $registers] earliest latest
        set lead [expr {[mean_arrival $registers] - [mean_arrival $macro_pins]}]
        puts [format "Clock tree: tap %s, macros %.1f ps ahead of the registers, registers %.1f to %.1f ps" \
            $tap $lead $earliest $latest]
        if {$best eq "" || abs($lead - $macro_clock_lead) < abs($best_lead - $macro_clock_lead)} {
            set best $tap
            set best_lead $lead
        }
        if {$lead < $macro_clock_lead} {
            break
        }
    }
    foreach buffer $branch {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$block findNet $best]
    }
    puts [format "Clock tree: macros hang from %s, %.1f ps ahead of the registers" $best $best_lead]
    set_dont_touch [get_cells [lmap buffer $branch {$buffer getName}]]
}

# Time against the built tree
# Port budgets count from the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $build_dir/synth.sdc
set_propagated_clock [all_clocks]

# Free scan_en
# Repair then sees the shift paths' hold and buffers the enable for its loads; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# Buffer the ports
# Each port gets a cell of its own, which sign-off asks for and which keeps the pin's load alike at every copy.
buffer_ports
detailed_placement

# Repair after the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$output_buffer ne ""} {
    mend_port_buffers $output_buffer
}
detailed_placement
check_placement -verbose

# Report figures
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack cts
report_worst_hold cts
report_macro_lead cts
report_utilization_figures cts
set slvt_share [report_slvt_share cts]
set_case_analysis 1 [get_ports scan_en]
report_worst_hold cts_shift
write_stage 4_cts
write_report cts.runtime.rpt "cts runtime_s [expr {[clock seconds] - $start}]"

if {$slvt_share > $max_slvt_share} {
    error [format "SLVT cells are %.1f%% of cells, over the %.0f%% limit" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
