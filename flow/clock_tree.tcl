# Clock tree helpers

# Measure clock arrival
# The worst rise arrival over the loaded corners, which for the latest is the slow one.
proc latest_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc earliest_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_min_rise]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# List the clock source nets
proc clock_source_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    return $nets
}

# Walk the clock nets
# Buffers and inverters pass the walk on, and clock gates too when through_gates is set; registers end it.
proc clock_nets {{through_gates 0}} {
    set found {}
    set queue [clock_source_nets]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[lsearch -exact $found $net] >= 0} {
            continue
        }
        lappend found $net
        foreach iterm [$net getITerms] {
            set name [[[$iterm getInst] getMaster] getName]
            set passes [expr {[regexp {^(BUF|INV)} $name] || ($through_gates && [string match ICG* $name])}]
            if {![$iterm isInputSignal] || !$passes} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Find register clock pins
# Registers are the sequential cells on the clock that are neither clock gates nor macros.
proc register_clock_pins {} {
    set pins {}
    foreach net [clock_nets 1] {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] \
                && ![string match ICG* [$master getName]]} {
                lappend pins [iterm_name $iterm]
            }
        }
    }
    return $pins
}

# Find macro clock pins
proc macro_clock_pins {} {
    set pins {}
    foreach net [clock_nets 1] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                lappend pins [iterm_name $iterm]
            }
        }
    }
    return $pins
}

proc mean_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [latest_arrival $name]}]
    }
    return [expr {$total / max(1, [llength $pin_names])}]
}

proc arrival_spread {pin_names} {
    set times [lmap name $pin_names {latest_arrival $name}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Find the arrival at a net's driver
proc net_arrival {net} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
        return 0.0
    }
    return [latest_arrival [iterm_name $driver]]
}

proc mean_early_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [earliest_arrival $name]}]
    }
    return [expr {$total / max(1, [llength $pin_names])}]
}

# Report the macros' lead on the registers
# Late arrivals are the slow corner's and early ones the fast corner's.
proc report_macro_lead {stage} {
    set registers [register_clock_pins]
    set macros [macro_clock_pins]
    lassign [arrival_spread $registers] earliest latest
    set text [format "%s registers %d\nregister_arrival_ps %.1f to %.1f\nregister_mean_ps %.1f" \
        $stage [llength $registers] $earliest $latest [mean_arrival $registers]]
    if {[llength $macros] > 0} {
        lassign [arrival_spread $macros] macro_earliest macro_latest
        set lead [expr {[mean_arrival $registers] - [mean_arrival $macros]}]
        set early_lead [expr {[mean_early_arrival $registers] - [mean_early_arrival $macros]}]
        append text [format "\nmacro_pins %d\nmacro_arrival_ps %.1f to %.1f\nmacro_lead_slow_ps %.1f\nmacro_lead_fast_ps %.1f" \
            [llength $macros] $macro_earliest $macro_latest $lead $early_lead]
    }
    write_report $stage.clock.rpt $text
    return [expr {[llength $macros] > 0 ? $lead : 0.0}]
}
