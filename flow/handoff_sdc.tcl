# Hand-off constraints

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set sdc_file $::env(HANDOFF_SDC)
set corners $::env(HANDOFF_CORNERS)

# Read the partitions' views of the same revision
if {[info exists ::env(PARTITION_SUFFIX)] && $::env(PARTITION_SUFFIX) ne ""} {
    proc partition_dir {name} {
        return [file join [file dirname $::build_dir] $name$::env(PARTITION_SUFFIX)]
    }
}

stage_banner "constraints $sdc_file at [join $corners { and }]"
read_libraries $corners
read_db $build_dir/6_final.odb

# Read the wires ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they are
# read. Without the wires it is another register, and the lane's slack moves by 2 ps. A load set after the wires is
# timed wrongly until they are read again, so they are read once more after the constraints.
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

# Write the constraints as resolved
# The port drivers come out tied to the library of the first corner loaded, which a session of another corner
# lacks, so their library names are dropped and the cell is found in whichever corner is read.
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    set out $::env(HANDOFF_SDC_OUT)
    write_sdc -digits 4 $out.written
    set source [open $out.written]
    set text [read $source]
    close $source
    file delete $out.written
    set dropped [regsub -all {(set_driving_cell) -library \S+} $text {\1} text]
    set sink [open $out w]
    puts $sink "# $level constraints written from $sdc_file on $::env(BUILD_DIR)/6_final.odb"
    puts -nonewline $sink $text
    close $sink
    puts "Constraints of $level written to $out, $dropped port drivers freed of their library"
}

# Report the worst slack of each corner
if {[info exists ::env(HANDOFF_SLACK_OUT)]} {
    set lines {}
    foreach corner $corners {
        lappend lines [format "%s setup_ps %.3f hold_ps %.3f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    set sink [open $::env(HANDOFF_SLACK_OUT) w]
    puts $sink [join $lines "\n"]
    close $sink
    puts "Worst slack of $level with $sdc_file:\n[join $lines "\n"]"
}
