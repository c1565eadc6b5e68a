# Loop report

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl

stage_banner "loops between partitions"
read_libraries {slow}
read_db $build_dir/3_place.odb
source $platform_dir/setRC.tcl

# Paths between partitions
# Each runs through the partitions' timing views. The wakeup loops go from a lane's wakeup tag to another lane's
# ready flops, and the load return from the top's pins into the exec.
set loops {
    lane1_to_lane2  {u_lane1/wake_tag* u_lane1/wake_valid} {u_lane2/wake_in_*}
    lane0_to_lane3  {u_lane0/wake_tag* u_lane0/wake_valid} {u_lane3/wake_in_*}
    ld_data_to_exec {ld_data*}                             {u_exec/ld_data*}
}

# Report the worst path of each loop
# Launch is the arrival at the launching partition's output pin or at the top's input pin, top is the time in the
# top's wires and buffers from there, and capture is what the capturing partition's setup and the clock
# uncertainty take from the period.
proc report_loops {period} {
    global loops report_dir
    set lines {}
    foreach {name from to} $loops {
        set from_pins [expr {[string match */* $from] ? [get_pins $from] : [get_ports $from]}]
        set ends [find_timing_paths -through $from_pins -to [get_pins $to] -path_delay max -sort_by_slack]
        if {[llength $ends] == 0} {
            error "no path for $name"
        }
        set end [lindex $ends 0]
        foreach point [get_property $end points] {
            set first $point
            set pin_name [get_full_name [get_property $point pin]]
            if {[regexp {^(u_lane\d+|u_exec)/} $pin_name] && ![string match */core_clk $pin_name] \
                || ![string match */* $pin_name]} {
                break
            }
        }
        set launch [get_property $first arrival]
        set arrival [get_property $end arrival]
        set required [get_property $end required]
        lappend lines [format "%-15s slack_ps %6.1f launch_ps %6.1f top_ps %6.1f capture_ps %6.1f from %s to %s" \
            $name [get_property $end slack] $launch [expr {$arrival - $launch}] [expr {$period - $required}] \
            [get_full_name [get_property $first pin]] [get_full_name [get_property $end endpoint]]]
        report_checks -through $from_pins -to [get_pins $to] -path_delay max -format full_clock_expanded \
            -fields {cap slew fanout} -digits 1 >> $report_dir/loops.paths.rpt
    }
    return $lines
}

# Time the loops at each period
# The budgets at the top's pins are shares of the period, so the constraints are read again from a copy with the
# period replaced.
file delete $report_dir/loops.paths.rpt
set text [list "loops at the slow corner through the partitions' timing views, after placement, ideal clocks"]
foreach period {1250 1200} {
    set source [open $build_dir/synth.sdc]
    set constraints [read $source]
    close $source
    if {![regsub {set core_period \d+} $constraints "set core_period $period" constraints]} {
        error "no core_period in $build_dir/synth.sdc"
    }
    set copy $build_dir/loops_$period.sdc
    set sink [open $copy w]
    puts -nonewline $sink $constraints
    close $sink
    puts "Timing the loops at $period ps"
    read_sdc $copy
    estimate_parasitics -placement
    lappend text "period_ps $period" {*}[report_loops $period]
}
write_report loops.rpt [join $text "\n"]
