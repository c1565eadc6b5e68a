# One path on two extractions

set run_dir [file normalize $::env(PATH_RUN)]
set out_dir [file normalize $::env(PATH_OUT)]
set sdc_file [file normalize $::env(PATH_SDC)]
set from_pin $::env(PATH_FROM)
set to_pin $::env(PATH_TO)
set spefs [list signoff [file normalize $::env(PATH_SPEF_SIGNOFF)] flow [file normalize $::env(PATH_SPEF_FLOW)]]
set repository [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out_dir

proc say {text} {
    puts "path_stages: $text"
}

# Find a pin by its plain name, whose brackets the timer would read as a pattern
proc pin_named {name} {
    set pins [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] != 1} {
        error "path_stages: no pin $name"
    }
    return $pins
}

# Take the Liberty list of the sign-off run's slow timing session, in its order
set timing_script $run_dir/timing/func/SS/sta.tcl
set libraries {}
set script [open $timing_script]
foreach line [split [read $script] \n] {
    if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> names]} {
        set libraries [lmap name $names { string trim $name \" }]
    }
}
close $script
if {![llength $libraries]} {
    error "path_stages: no Liberty list in $timing_script"
}
say "[llength $libraries] Liberty files from $timing_script"

# Read the libraries into both corners
suppress_message STA 1212
define_corners {*}[dict keys $spefs]
foreach corner [dict keys $spefs] {
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $run_dir/layout/final.odb

# Read each extraction into its own corner
proc read_extractions {} {
    dict for {corner spef} $::spefs {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
}
read_extractions

# Constrain as sign-off does, from the repository's root
set ::clock_tree_built 1
cd $repository
source $sdc_file
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# Read the wires again, since a load set by the constraints is timed wrongly until then
read_extractions

# Find the worst path on sign-off's extraction
# The flow's extraction is then timed through the same pins, so that both reports hold the same stages.
set ends [find_timing_paths -path_delay max -scenes signoff -from [pin_named $from_pin] -to [pin_named $to_pin] \
    -group_path_count 1]
if {![llength $ends]} {
    error "path_stages: no path from $from_pin to $to_pin"
}

# Take the data pins after the launching register's clock pin, since the path's pins begin at the clock source
# This timer lists them from the endpoint back, so they are turned round first.
set through {}
set pins [[[lindex $ends 0] path] pins]
if {[get_full_name [lindex $pins 0]] eq $to_pin} {
    set pins [lreverse $pins]
}
set in_data 0
foreach pin [lrange $pins 0 end-1] {
    if {$in_data} {
        lappend through -through $pin
    } elseif {[get_full_name $pin] eq $from_pin} {
        set in_data 1
    }
}
say "[expr {[llength $through] / 2}] pins between $from_pin and $to_pin"

# Report the path on each extraction
set_cmd_units -time ps -capacitance fF
foreach corner [dict keys $spefs] {
    set options [expr {$corner eq "signoff" ? {} : $through}]
    report_checks -path_delay max -scenes $corner -from [pin_named $from_pin] {*}$options -to [pin_named $to_pin] \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $out_dir/path.$corner.rpt
    # Read each slack before the next search, which frees the path ends of the last one
    set end [lindex [find_timing_paths -path_delay max -scenes $corner -from [pin_named $from_pin] {*}$options \
        -to [pin_named $to_pin]] 0]
    if {$end eq ""} {
        error "path_stages: no path through the same pins on the $corner extraction"
    }
    set path_slack [$end slack]
    set worst [lindex [find_timing_paths -path_delay max -scenes $corner -group_path_count 1] 0]
    say [format "%s: path slack %.2f ps, worst setup slack %.2f ps at %s, path written to %s" $corner \
        [expr {$path_slack * 1e12}] [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]] \
        $out_dir/path.$corner.rpt]
}
say "done"
