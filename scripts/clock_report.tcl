# Clock and utilization report

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set edit [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]
set corner $::env(CHECK_CORNER)
set suffix [expr {[info exists ::env(CHECK_SUFFIX)] ? $::env(CHECK_SUFFIX) : ""}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level.func.sdc"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures {}
set lines {}

proc say {text} {
    puts "clock_report: $text"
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

# Read the level's settings in an interpreter of their own
proc read_settings {level} {
    set reader [interp create]
    interp eval $reader [list source flow/$level.tcl]
    set settings {}
    foreach name [interp eval $reader {info vars}] {
        if {![interp eval $reader [list array exists $name]]} {
            dict set settings $name [interp eval $reader [list set $name]]
        }
    }
    interp delete $reader
    return $settings
}

proc setting {name {default ""}} {
    global settings
    return [expr {[dict exists $settings $name] ? [dict get $settings $name] : $default}]
}

# Read the libraries of one corner
# A session holds one corner, since arrivals read from pins are the extremes over all loaded corners. Standard
# cells come first, because the first library sets the units.
proc read_corner_libraries {corner} {
    global platform_dir
    set lib_dir $platform_dir/lib/NLDM
    set tags [dict create slow SS fast FF]
    if {![dict exists $tags $corner]} {
        error "unknown corner $corner"
    }
    set tag [dict get $tags $corner]
    define_corners $corner
    foreach vt {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master [setting macro_masters] {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
    foreach partition [setting partitions] {
        set lib build/$partition$::suffix/$partition.$corner.lib
        if {![file exists $lib]} {
            error "missing timing view $lib"
        }
        read_liberty -corner $corner $lib
    }
}

# Walk the clock network from the clock ports
# Buffers, inverters and clock gates pass the walk on. Returns the nets and the number of cells that pass it.
proc clock_network {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend queue [list [$bterm getNet] [get_name $clock]]
            }
        }
    }
    set nets [dict create]
    set tree_cells 0
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net clock
        set queue [lrange $queue 1 end]
        if {[dict exists $nets $net]} {
            continue
        }
        dict set nets $net $clock
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
                continue
            }
            if {![string match ICG* [$master getName]]} {
                incr tree_cells
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $clock]
                }
            }
        }
    }
    return [list $nets $tree_cells]
}

proc is_register {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Measure the late arrival of each clock's rising edge at clock pins
# Read from the timer's arrival report, since a pin's arrival property also holds other edges.
proc late_arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin"
    }
    return $late
}

proc arrival_figures {clock pins} {
    set late [lmap pin $pins {late_arrival $clock $pin}]
    set earliest [tcl::mathfunc::min {*}$late]
    set latest [tcl::mathfunc::max {*}$late]
    return [list $earliest [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $latest [expr {$latest - $earliest}]]
}

if {[catch {
    say "$level from $database"
    set settings [read_settings $level]

    # Read the layout and its constraints
    read_corner_libraries $corner
    read_db $database
    set block [ord::get_db_block]
    if {$edit ne ""} {
        say "applying $edit"
        source $edit
    }
    read_sdc $sdc_file

    # Measure utilization as the layout stages do, leaving fillers out
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * 1.0 * [$core dy] / $dbu2}]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0]
    set registers {}
    set spare_registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * 1.0 * [$master getHeight] / $dbu2}]
        if {[string match FILLER* [$master getName]]} {
            continue
        } elseif {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + $area}]
        } elseif {[$master isEndCap] || [string match TAPCELL* [$master getName]]} {
            dict set areas taps [expr {[dict get $areas taps] + $area}]
        } else {
            dict set areas cells [expr {[dict get $areas cells] + $area}]
        }
        if {[is_register $master] && [string match spare_* [$inst getName]]} {
            lappend spare_registers [$inst getName]
        } elseif {[is_register $master]} {
            lappend registers [$inst getName]
        }
    }
    set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
    set target [expr {100.0 * [setting target_utilization 0]}]
    set tolerance [expr {100.0 * [setting utilization_tolerance 0]}]
    note [format "%s utilization_pct %.1f target_pct %.1f tolerance_pct %.1f cell_area_um2 %.1f macro_area_um2 %.1f core_area_um2 %.1f" \
        $level $utilization $target $tolerance [dict get $areas cells] [dict get $areas macros] $core_area]
    if {abs($utilization - $target) > $tolerance} {
        note [format "%s utilization is %.1f points off its target, past the %.0f allowed by the layout settings" \
            $level [expr {$utilization - $target}] $tolerance]
    }

    # Find the tree and the registers it reaches
    lassign [clock_network] clock_nets tree_cells
    set built [expr {$tree_cells > 0}]
    set clocked [dict create]
    set block_pins [dict create]
    dict for {net clock} $clock_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_register $master] && [string match spare_* [$inst getName]]} {
                fail "spare flip-flop [$inst getName] is on the clock net [$net getName]"
            } elseif {[is_register $master]} {
                dict lappend clocked $clock "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[$master isBlock]} {
                dict lappend block_pins $clock "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set reached 0
    dict for {clock pins} $clocked {
        incr reached [llength $pins]
    }
    if {$reached != [llength $registers]} {
        fail "[expr {[llength $registers] - $reached}] of [llength $registers] registers get no clock"
    }
    if {[llength $spare_registers]} {
        puts "clock_report: $level: [llength $spare_registers] spare flip-flops left out, each off every clock net"
    }

    # Time the tree on the given or estimated wires
    if {$built} {
        set ::clock_tree_built 1
        read_sdc $sdc_file
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
    if {$spef_file ne ""} {
        if {![file exists $spef_file]} {
            error "missing parasitics $spef_file"
        }
        read_spef $spef_file
        set wires "wires from $spef_file"
    } else {
        estimate_parasitics -placement
        set wires "wires estimated from placement"
    }
    note "$level at $corner, clocks [expr {$built ? "propagated through $tree_cells tree cells" : "ideal, no tree yet"}], $wires"

    # Report insertion delay and skew of each clock
    dict for {clock pins} $clocked {
        lassign [arrival_figures $clock $pins] earliest mean latest spread
        note [format "%s %s %s registers %d insertion_ps min %.1f mean %.1f max %.1f skew_ps %.1f" \
            $level $corner $clock [llength $pins] $earliest $mean $latest $spread]
        if {$built && [setting clock_max_skew] ne "" && $spread > [setting clock_max_skew]} {
            note [format "%s %s skew of %.1f ps is over the tree's target of %s ps" $level $clock $spread [setting clock_max_skew]]
        }
        if {$built && [dict exists $block_pins $clock]} {
            lassign [arrival_figures $clock [dict get $block_pins $clock]] earliest mean latest spread
            note [format "%s %s %s block_pins %d insertion_ps min %.1f mean %.1f max %.1f" \
                $level $corner $clock [llength [dict get $block_pins $clock]] $earliest $mean $latest]
        }
    }

    # Report the timer's skew between registers joined by paths
    # It counts clock gates' enable checks too, and holds uncertainty and CRPR, so it is shown beside the spread.
    if {$built} {
        note [format "%s %s path_skew_ps setup %.1f hold %.1f" $level $corner [worst_clock_skew -setup] \
            [worst_clock_skew -hold]]
        report_clock_skew -setup -digits 1
    }

    # Report the worst slack between each pair of clocks
    # These paths lie inside the level, so a chip's timing of its views never sees them. Their slack bounds the skew
    # allowed between the clock pins: a later capture clock adds to setup slack and takes from hold slack.
    set clock_names [lmap clock [all_clocks] {get_name $clock}]
    if {$built && [llength $clock_names] > 1} {
        set crossing [dict create]
        foreach launch $clock_names {
            foreach capture $clock_names {
                if {$launch eq $capture} {
                    continue
                }
                foreach {check min_max} {setup max hold min} {
                    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                        -path_delay $min_max -group_path_count 1]
                    if {[llength $ends] == 0} {
                        fail "no $check path from $launch to $capture"
                        continue
                    }
                    set end [lindex $ends 0]
                    set slack [get_property $end slack]
                    dict set crossing $launch $capture $check $slack
                    note [format "%s %s crossing %s to %s %s_ps %.1f to %s" $level $corner $launch $capture $check \
                        $slack [get_full_name [get_property $end endpoint]]]
                    if {$slack < 0} {
                        fail [format "a path from %s to %s misses %s by %.1f ps" $launch $capture $check [expr {-$slack}]]
                    }
                }
            }
        }

        # Give the skew window of each clock against the first
        set reference [lindex $clock_names 0]
        foreach clock [lrange $clock_names 1 end] {
            if {[catch {
                set late [expr {min([dict get $crossing $reference $clock hold], [dict get $crossing $clock $reference setup])}]
                set early [expr {min([dict get $crossing $reference $clock setup], [dict get $crossing $clock $reference hold])}]
            }]} {
                continue
            }
            note [format "%s %s skew_window_ps %s against %s late %.1f early %.1f" $level $corner $clock $reference \
                $late $early]
        }
    }

    # Write the report
    set sink [open $report_file w]
    puts $sink [join $lines "\n"]
    close $sink
} message]} {
    fail "could not finish: $message"
}

if {[llength $failures] > 0} {
    say "FAIL $level: [join $failures {; }]"
    exit 1
}
say "PASS $level, report in $report_file"
