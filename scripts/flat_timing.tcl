# Flat timing across the levels

set mode $::env(FLAT_MODE)
set period $::env(FLAT_PERIOD)
set report_file $::env(FLAT_REPORT)
set work_dir [file dirname $report_file]
file mkdir $work_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set top issue_slice
set partitions {u_lane0 issue_lane u_lane1 issue_lane u_lane2 issue_lane u_lane3 issue_lane u_exec exec_unit}
set macro_masters {fakeregfile_128x64 fakeregfile_32x46}
set corners {slow fast}
set failures {}
set lines {}

proc say {text} {
    puts "flat_timing: $text"
}

proc note {text} {
    global lines
    lappend lines $text
    say $text
}

proc fail {text} {
    global failures
    lappend failures $text
    say "failure: $text"
}

proc require_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        error "missing $what: '$path'"
    }
    if {[file size $path] == 0} {
        error "empty $what: $path"
    }
    return $path
}

# Read both corners' libraries
# Standard cells come first, since the first library sets the units.
proc read_corner_libraries {} {
    global corners lib_dir macro_masters
    set tags [dict create slow SS fast FF]
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get $tags $corner]
        foreach vt {LVT RVT SLVT} {
            foreach group {AO OA SIMPLE} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

# Write the mode's constraints with the period replaced
# The port budgets are shares of the period, so the whole file is read again at each period.
proc mode_constraints {mode period} {
    global top work_dir
    set source [open constraints/$top.$mode.sdc]
    set text [read $source]
    close $source
    if {![regsub {set core_period \d+} $text "set core_period $period" text]} {
        error "no core_period in constraints/$top.$mode.sdc"
    }
    set copy $work_dir/$top.$mode.$period.sdc
    set sink [open $copy w]
    puts -nonewline $sink $text
    close $sink
    return $copy
}

proc cells_matching {patterns} {
    set cells {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            lappend cells $cell
        }
    }
    return $cells
}

# Check the derate on every macro's read arc
# The top's constraints carry no macro derate, since the macros lie inside the lanes, so the lanes' own rule is
# read after them. Each macro's clock-to-output stage on its worst path must be its arc delay times the derate.
proc check_macro_derates {} {
    global macro_masters
    foreach {min_max corner derate} {max slow 1.10 min fast 0.90} {
        set checked 0
        set wrong 0
        set worst_ratio $derate
        set worst_macro none
        foreach master $macro_masters {
            foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
                set name [get_full_name $macro]
                set ends [find_timing_paths -through [get_pins -of_objects $macro -filter "direction == output"] \
                    -path_delay $min_max -corner $corner -group_path_count 1 -unconstrained]
                if {[llength $ends] == 0} {
                    fail "no $min_max path from macro $name"
                    continue
                }
                set first [lindex [get_property [lindex $ends 0] points] 0]
                set output [get_property $first pin]
                set clock_arrival [get_property [get_pins $name/rclk] arrival_${min_max}_rise]
                set edge [get_timing_edges -from [get_pins $name/rclk] -to $output]

                # Take the arc as one delay, since the path does not say which edge it ran on
                set arc [get_property $edge delay_${min_max}_rise]
                if {$arc != [get_property $edge delay_${min_max}_fall]} {
                    fail "macro $name has rising and falling read arcs of different delay, which this check cannot tell apart"
                }
                set ratio [expr {([get_property $first arrival] - $clock_arrival) / $arc}]
                if {abs($ratio - $derate) > 0.002} {
                    incr wrong
                }
                if {abs($ratio - $derate) >= abs($worst_ratio - $derate)} {
                    set worst_ratio $ratio
                    set worst_macro $name
                }
                incr checked
            }
        }
        note [format "macro_derate_%s_%s %.3f worst of %d macros" $corner $min_max $worst_ratio $checked]
        if {$checked != 36} {
            fail "macro derate checked on $checked macros at $corner, not 36"
        }
        if {$wrong > 0} {
            fail [format "%d of %d macro read arcs timed at %.3f of their delay at %s (%s), not %.2f" \
                $wrong $checked $worst_ratio $corner $worst_macro $derate]
        }
    }
}

# Report the worst late path between two groups
proc report_worst_path {name args} {
    global work_dir
    set ends [find_timing_paths {*}$args -path_delay max -corner slow -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
        fail "no path for $name"
        return
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    note [format "%s slack_ps %.1f arrival_ps %.1f from %s to %s" $name $slack [get_property $end arrival] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    with_output_to_variable text {report_checks {*}$args -path_delay max -corner slow -format full_clock_expanded \
        -fields {cap slew fanout} -digits 1}
    set sink [open $work_dir/paths.rpt a]
    puts $sink "== $name\n$text"
    close $sink
    if {$slack < 0} {
        fail [format "%s misses by %.1f ps" $name [expr {-$slack}]]
    }
}

# Pick a lane's ready flops
# The request flops hold both ready bits registered and start the select, so they count as ready flops too.
proc ready_flops {lane} {
    set flops [cells_matching [list $lane/u_queue.src1_ready* $lane/u_queue.src2_ready* $lane/u_queue.request*]]
    if {[llength $flops] == 0} {
        error "no ready flops in $lane"
    }
    return $flops
}

# Pick the execution partition's R0 flops of one slot
proc r0_slot_flops {slot} {
    set flops {}
    foreach cell [cells_matching {u_exec/r0_data* u_exec/r0_tag*}] {
        if {![regexp {r0_(data|tag)\[(\d+)\]} [get_full_name $cell] -> field bit]} {
            continue
        }
        set width [expr {$field eq "data" ? 64 : 7}]
        if {$bit / $width == $slot} {
            lappend flops $cell
        }
    }
    if {[llength $flops] != 71} {
        error "R0 slot $slot has [llength $flops] data and tag flops, not 71"
    }
    return $flops
}

# Pick one load return channel's pins, 71 bits each
proc load_channel_ports {channel} {
    set ports {}
    for {set bit [expr {71 * $channel}]} {$bit < 71 * ($channel + 1)} {incr bit} {
        lappend ports [get_ports "ld_data\\\[$bit\\\]"]
    }
    return $ports
}

if {[catch {
    source [require_file $::env(FLAT_INPUTS) "inputs"]
    say "mode $mode at $period ps, clocks $clocks"

    # Read the netlists and link the top
    read_corner_libraries
    foreach level [list $top issue_lane exec_unit] {
        read_verilog [require_file [dict get $netlists $level] "netlist of $level"]
        say "netlist of $level: [dict get $netlists $level]"
    }
    link_design -hier $top
    foreach {instance level} $partitions {
        if {[llength [get_cells -quiet $instance]] != 1} {
            error "no instance $instance of $level in the top"
        }
    }

    # Read each level's parasitics at each corner, the partitions' at every instance
    foreach corner $corners {
        read_spef -corner $corner [require_file [dict get $spef $top $corner] "parasitics of $top at $corner"]
        foreach {instance level} $partitions {
            read_spef -corner $corner -path $instance \
                [require_file [dict get $spef $level $corner] "parasitics of $level at $corner"]
        }
        say "parasitics at $corner: top [dict get $spef $top $corner], partitions\
            [dict get $spef issue_lane $corner] and [dict get $spef exec_unit $corner]"
    }

    # Constrain the mode
    if {$clocks eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc [mode_constraints $mode $period]
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
    source [require_file $macro_derates "macro derates"]
    say "macro derates from $macro_derates"
    check_macro_derates
    file delete $work_dir/paths.rpt

    # Report the worst slacks
    set setup [worst_slack -max -corner slow]
    note [format "%s %s period_ps %s setup_slow_ps %.1f tns_ps %.1f" $top $mode $period $setup \
        [total_negative_slack -max -corner slow]]
    if {$setup < 0} {
        fail [format "setup misses by %.1f ps at the slow corner" [expr {-$setup}]]
    }
    report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1

    # Judge hold at both corners
    foreach corner $corners {
        set hold [worst_slack -min -corner $corner]
        note [format "%s %s hold_%s_ps %.1f" $top $mode $corner $hold]
        if {$hold < 0} {
            fail [format "hold misses by %.1f ps at the %s corner" [expr {-$hold}] $corner]
        }
        report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1
    }

    # Dump every failing endpoint's worst path, for the gap to a shorter period
    if {[info exists ::env(FLAT_DUMP_DIR)] && $::env(FLAT_DUMP_DIR) ne ""} {
        source [file join [file dirname [file normalize [info script]]] path_dump.tcl]
        file mkdir $::env(FLAT_DUMP_DIR)
        foreach {check corner} {setup slow hold slow hold fast} {
            set failing [dump_failing_paths $::env(FLAT_DUMP_DIR)/$check.$corner.json $check $corner]
            note [format "%s %s %s_%s_failing_endpoints %d tns_ps %.1f" $top $mode $check $corner $failing \
                [total_negative_slack -[expr {$check eq "setup" ? "max" : "min"}] -corner $corner]]
        }
    }

    # Time the wakeup loops and the load return
    if {$mode eq "func"} {
        foreach {from to} {u_lane1 u_lane2 u_lane0 u_lane3} {
            report_worst_path "wakeup_${from}_to_$to" -from [ready_flops $from] -through [get_pins $from/wake_tag*] \
                -to [ready_flops $to]
        }
        foreach {channel slot} {0 2 1 3} {
            report_worst_path "ld_data_channel${channel}_to_r0_slot$slot" -from [load_channel_ports $channel] \
                -to [r0_slot_flops $slot]
        }

        # Time the paths that start at the macros' read arcs, which the macro derate moves
        set macro_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] \
            -filter "direction == output"]
        report_worst_path "macro_read" -through $macro_outputs
        foreach corner $corners {
            set ends [find_timing_paths -through $macro_outputs -path_delay min -corner $corner -group_path_count 1]
            if {[llength $ends] == 0} {
                fail "no hold path from the macros at $corner"
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            note [format "macro_read hold_%s_ps %.1f to %s" $corner $slack [get_full_name [get_property $end endpoint]]]
            if {$slack < 0} {
                fail [format "a path from the macros misses hold by %.1f ps at the %s corner" [expr {-$slack}] $corner]
            }
        }
    }

    # Refuse any path from axi_clk into a partition
    # The same search from core_clk must find paths, or the search through partition pins would prove nothing.
    set crossings 0
    foreach {instance level} $partitions {
        if {[llength [find_timing_paths -from [get_clocks core_clk] -through [get_pins $instance/*] \
                -path_delay max -group_path_count 1]] == 0} {
            error "no path from core_clk into $instance, so paths into partitions cannot be traced"
        }
        set ends [find_timing_paths -from [get_clocks axi_clk] -through [get_pins $instance/*] -path_delay min_max \
            -unconstrained -group_path_count 1]
        if {[llength $ends] > 0} {
            incr crossings
            fail "a path runs from axi_clk into $instance, ending at [get_full_name [get_property [lindex $ends 0] endpoint]]"
        }
        foreach register [all_registers -clock axi_clk -cells] {
            if {[string match $instance/* [get_full_name $register]]} {
                incr crossings
                fail "register [get_full_name $register] is clocked by axi_clk"
                break
            }
        }
    }
    note "$top $mode axi_clk_paths_into_partitions $crossings"

    # Write the report
    set sink [open $report_file w]
    puts $sink [join $lines "\n"]
    close $sink
} message]} {
    fail "could not finish: $message"
}

if {[llength $failures] > 0} {
    say "FAIL $mode at $period ps: [llength $failures] failures"
    exit 1
}
say "PASS $mode at $period ps, report in $report_file"
